import shlex
import subprocess
import time
from pathlib import Path


class SimulationError(Exception):
    pass


def simulate(command, top, files, work, kind, limit):
    """Runs the simulator on a file list in work, and returns its run time in seconds."""
    work = Path(work)
    listing = work / "files.f"
    listing.write_text("".join(f"{Path(entry).resolve() if not str(entry).startswith('+') else entry}\n" for entry in files))
    words = shlex.split(command)
    if Path(words[0]).exists():
        words[0] = str(Path(words[0]).resolve())
    start = time.monotonic()
    with open(work / "simulation.log", "w") as log:
        try:
            result = subprocess.run(words + [top, str(listing.resolve()), kind], cwd=work, stdout=log,
                                    stderr=subprocess.STDOUT, timeout=limit)
        except subprocess.TimeoutExpired:
            raise SimulationError(f"the simulation ran over {limit} s; see {work / 'simulation.log'}")
        except OSError as error:
            raise SimulationError(f"the simulator did not start: {error}")
    if result.returncode != 0:
        raise SimulationError(f"the simulator ended with {result.returncode}; see {work / 'simulation.log'}")
    return time.monotonic() - start
