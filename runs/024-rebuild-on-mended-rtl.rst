Rebuild of every release on the mended RTL
==========================================

Commit 4f5536a was cloned into a new folder, ``build/`` was linked to a new,
empty folder, and ``make signoff SIGNOFF_FLAGS=--record`` was run once on
this 15-core, 48 GB machine. It built all fifteen configurations of
releases 1.0 to 1.5 on the mended RTL (the run record *Fill and row-start
mends*), ran their sign-off runs in four streams, the own checks of every
set and the hand-off views, and ended after 109 minutes with exit status 2,
because one own check failed (below). CI (``.ci/run``, a clean clone of the
same commit, empty ``HOME``) ran beside it for 72 minutes and passed.

Sign-off
--------

All fifteen runs gave SIGNOFF PASS, each renewing its figures in
``runs/signoff.csv``. The check lines of each run are in
``runs/NAME_signoff.txt``. The layouts' SHA-256 are in
``runs/layouts.sha256`` (``make layout-hashes``), which ``make
check-layouts`` matched on this build and failed on a copy with one hash
changed.

Two earlier runs of the same flow led here. The first, of commit bac3c47,
failed three items: the compact partition drew 16.014 mW against its goal
of 16.0 mW, the blanking change counted 455 changed cells, 2.003% of the
start's 22,716 against 2%, and flat timing of release 1.4 missed in
``shift``. The compact clock tree was then aimed at 190 ps (15.87 mW in a
trial, 3.11 mW of it in the tree against 3.24) and the blanking repair
margin set to 0.25 ns (432 cells). A second run was stopped once these
causes were known. A trial that sized release 1.4's partition scan-in
buffers to buf_8 made the top's repair lengthen its reset tree, which then
missed the crossing bound flat by 0.836 ns, so it was not kept.

.. list-table::
   :header-rows: 1

   * - item
     - commit bac3c47
     - commit 4f5536a
   * - compact partition power (goal 16.0 mW)
     - 16.014 mW
     - 15.866 mW
   * - compact block power (goal 84.0 mW)
     - 83.27 mW
     - 82.42 mW
   * - blanking change's cells (at most 2%)
     - 455, 2.003%
     - 432, 1.90%
   * - release 1.4 flat setup, ``shift``, slow corner
     - -0.151 ns
     - -0.151 ns (pending)

Own checks
----------

Every own check passed but ``lp-own-checks``' flat timing:
``shift slow_1p08V_125C: setup slack -0.151 ns``, from ``scan_in[14]`` to
``u_segment_3/g_bank[2].u_bank.memory_data[47]``, which
``signoff/pending`` lists as ``lp_flat_timing``. Its path is the top's port
buffer behind the 1.5 ns input slew (1.01 ns), the partition's buf_2
across its logic band (0.80 ns), and 0.30 ns by which the top's launch
comes after the partition's bank branch. The figures of every set are in
the README's table.

Not run
-------

The kit's own DRC script was not run over these layouts. The integration
notes keep the figures of each release's own release run.
