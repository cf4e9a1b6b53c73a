Release 1.1
===========

Commit 457aaf2 was cloned into a new folder, ``build/`` was linked to a new,
empty folder, and ``make signoff`` was run once as one command at the pinned
four threads for the flow and eight checks side by side for each sign-off
run. It built both levels from their sources to GDS, signed off both, wrote
the updated kit, applied the kit-update ECO to both levels, signed off both
ECO configurations, applied the blanking patch set, synthesized the changed
top, made the blanking change on the top's ECO database, signed it off, ran
every own check on every layout and wrote the hand-off views of all five.
It ended after 116 minutes 45 seconds with exit status 0.

Stages
------

The times are taken from the outputs of each step, counted from the start.

.. list-table::
   :header-rows: 1

   * - step
     - ended after (min:s)
     - took (min:s)
   * - partition synthesis to GDS and views
     - 0:55
     - 0:55
   * - top synthesis to GDS
     - 3:28
     - 2:33
   * - partition sign-off run
     - 25:07
     - 21:39
   * - top sign-off run
     - 44:47
     - 19:40
   * - updated kit, kit-update ECO of both levels, the partition's ECO
       views, GDS
     - 46:52
     - 2:05
   * - partition ECO sign-off run
     - 70:11
     - 23:19
   * - top ECO sign-off run
     - 90:42
     - 20:31
   * - blanking patch set, synthesis of the changed top, blanking stage, GDS
     - 92:21
     - 1:39
   * - changed top's sign-off run
     - 112:32
     - 20:11
   * - own checks on every layout
     - 115:14
     - 2:42
   * - hand-off views of all five
     - 116:46
     - 1:32

The CI run, the stricter antenna deck and a DRC run with the kit's extra
rules on the changed top's GDS ran on the same machine for part of that
time, so the sign-off runs took longer than with the machine to
themselves.

Every layout came out byte for byte as before: the final DEF and GDS of the
partition and the top, original and after the kit update, have the same
SHA-256 as in the run of the record *Release 1.0*, and those of the changed
top as in the working build of the record *Detection blanking sector by
functional ECO* (GDS c5ea739a..., DEF 71ccc1a7...). So the runs made there
on those files, the extra DRC rules and the stricter antenna deck included,
hold for this release.

Sign-off
--------

All five whole runs passed, each with its ``record`` check against
``runs/signoff.csv``. The clone stands in a folder without the locked
limits beside it, so ``lock`` had nothing to compare there (N/A); in the
project's own checkout ``signoff lock`` passes, and the configurations
include the same locked files. The changed top's check lines are in
``runs/scan_correlator_blanking_signoff.txt``; those of the other four in
``runs/LEVEL_signoff.txt`` are from the run of the record *Release 1.0*,
whose figures this run repeated. The last lines of each run::

    PASS  goals        3 of 3 items passed, 0 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS segment_correlator: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults

    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        2 of 2 items passed, 0 s
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS scan_correlator: 30 passed; not applicable: lock, frozen, rebuilt, faults

    PASS  frozen       4 of 4 items passed, 195 s
    PASS  goals        4 of 4 items passed, 0 s
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS segment_correlator_eco: 30 passed; not applicable: lock, rebuilt, levels, faults

    PASS  frozen       4 of 4 items passed, 288 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        3 of 3 items passed, 0 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS scan_correlator_eco: 31 passed; not applicable: lock, rebuilt, faults

    PASS  frozen       6 of 6 items passed, 273 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        3 of 3 items passed, 0 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS scan_correlator_blanking: 31 passed; not applicable: lock, rebuilt, faults

Own checks
----------

``make -k own-checks``, ``make -k eco-own-checks`` and ``make -k
blanking-own-checks`` all passed. The blanking checks::

    PASS: no instance of the 5 banned masters in build/scan_correlator_blanking/final/final.def
    note: 757 cells changed, 3.39% of the start's 22317 standard cells, not judged
    PASS: 322 cells changed, 1.42% of the start's 22745 standard cells (at most 2%)
    PASS: macros, die area and pins of build/scan_correlator_blanking/final/final.def against build/scan_correlator_eco/final/final.def
    PASS: hold-fix cells of scan_correlator take 1.67% of the standard-cell area (at most 10%)
    PASS: static drop of the block, at most 30 mV on each rail
    PASS: flat timing of the block
    PASS: clk_core insertion 4.058 ns, at most 5.1
    PASS: skew over clk_core and clk_cfg 0.394 ns, at most 0.8
    PASS: scan shift of scan_correlator
    PASS: control outputs of the RTL of scan_correlator after reset
    PASS: control outputs of the netlist of scan_correlator after reset

Hand-off
--------

``build/handoff/`` holds the views of all five layouts, the changed top's
in ``build/handoff/scan_correlator_blanking``, each with a ``MANIFEST.txt``
that names commit 457aaf2 and gives the SHA-256 of every file. They are
not committed.

Figures
-------

The figures of the partition and the top, original and after the kit
update, equal those of the record *Release 1.0*. The changed top's equal
those of the record *Detection blanking sector by functional ECO*. The
README's table gives them all.

Not covered by this run: the kit's extra DRC rules and the stricter
antenna deck on the changed top, which ran by themselves on the same GDS
and passed (the record *Detection blanking sector by functional ECO*).
