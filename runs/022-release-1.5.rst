Release 1.5
===========

Commit aada835 was cloned into a new folder, ``build/`` was linked to a new,
empty folder, and ``make signoff`` was run once as one command on this
15-core, 48 GB machine, with four threads for each layout stage and four
checks side by side for each of the four sign-off runs that go together. It
built every layout (both levels to GDS, the kit-update ECO of both, the
blanking change of release 1.1, the 125 MHz grade of both levels, release
1.3's spare bases and metal-only changes, release 1.4's low-power levels and
release 1.5's compact levels, each top with its hold ECO), ran the fifteen
sign-off runs in four streams, compared the layouts of releases 1.1 to 1.4
with their recorded SHA-256, ran every own check on every layout and wrote
the hand-off views of all fifteen configurations. It ended after
73 minutes 52 seconds with exit status 0. The kit's DRC script ran on two
cores at low priority beside it (see below).

Stages
------

The times are taken from the files that each step wrote, counted from the
start.

.. list-table::
   :header-rows: 1

   * - step
     - ended after (min:s)
   * - every layout, release 1.5's compact top last
     - 10:51
   * - ``segment_correlator``, ``segment_correlator_spares``,
       ``segment_correlator_lp``, ``segment_correlator_eco``
     - 24:20, 24:36, 24:39, 24:46
   * - ``scan_correlator``, ``scan_correlator_eco``, ``scan_correlator_spares``,
       ``scan_correlator_lp``
     - 39:21, 40:49, 41:05, 41:55
   * - ``segment_correlator_125``, ``segment_correlator_compact``,
       ``segment_correlator_metal``, ``scan_correlator_blanking``
     - 49:57, 51:09, 52:11, 57:12
   * - ``scan_correlator_125``, ``scan_correlator_compact``,
       ``scan_correlator_metal``
     - 64:51, 66:24, 67:08
   * - released layouts, own checks of all seven sets, hand-off views of all
       fifteen
     - 73:52

Release 1.4's thirteen took 67 minutes in its own record. The two compact
runs go after release 1.4's in the fourth stream, which now ends with the
others.

Released layouts
----------------

``make check-release-layouts`` found every final DEF and GDS of the
thirteen released configurations equal to ``runs/release_1.1.sha256`` to
``runs/release_1.4.sha256`` (26 of 26 ``OK``). The release 1.4 list was
written from release 1.4's own release run. The DEF and GDS of both
compact configurations are byte for byte those of the working build of the
record *Area recovery of release 1.5*, and every sign-off figure of their
runs equals that of the working build's runs, simulation times aside.

Sign-off
--------

All fifteen whole runs passed, each with its ``record`` check against
``runs/signoff.csv``. ``lock`` was N/A because the clone has no locked
limits beside it; in the project's own checkout ``signoff lock`` passes.
The new configurations' check lines are in ``runs/LEVEL_compact_signoff.txt``,
each from its run's own log::

    SIGNOFF PASS segment_correlator_compact: 30 passed; not applicable: lock, rebuilt, levels, faults
    SIGNOFF PASS scan_correlator_compact: 31 passed; not applicable: lock, rebuilt, faults

Goals: die areas of 1,249,737 um2 (at most 1,255,000) and 6,681,201 um2
(at most 6,700,000), and power on the workload of 15.756 mW for the
partition (at most 16.0) and 82.071 mW for the block (at most 84.0).
``[frozen]`` ``pin_order`` against release 1.4's final DEF passed at both
levels across the two outlines.

Own checks
----------

``own-checks``, ``eco-own-checks``, ``blanking-own-checks``,
``grade-own-checks``, ``release13-own-checks``, ``lp-own-checks`` and
``compact-own-checks`` passed with no ``FAIL`` line. Release 1.5's figures
equal those of its record: utilization 68.08% as the placer counts it,
placed density 53.8% and 30.3% beside the macros, flat timing +0.850 /
+0.829 ns (``func`` / ``shift``, slow corner) and hold +0.037 ns, flat
``clk_core`` insertion 3.206 ns and skew 0.470 ns, summed drop 1.34 /
0.99 mV (VDD / VSS), hold-fix cells 1.17% and 1.44%, 24 and 35 spare
clusters with the farthest register at 128.5 and 132.8 um, and every pin on
release 1.4's edge, in its order. The earlier releases repeated their
figures.

Hand-off
--------

``build/handoff/`` holds the GDS, LEF, netlist, Liberty and SPEF at the
slow, typical and fast corners, and the SDC of modes ``func`` and
``shift`` of all fifteen configurations, each with a ``MANIFEST.txt`` that
names commit aada835 and gives the SHA-256 of every file. Release 1.5's are
in ``LEVEL_compact/``, timed and extracted with the updated kit. They are
not committed.

The kit's DRC script on the tops
--------------------------------

The kit's own DRC script ran once over the flat GDS of release 1.4's top
(``scan_correlator_lp``, SHA-256 ``88514873071bb31a...``, from release
1.4's release run) and once over release 1.5's (``scan_correlator_compact``,
``d12352751abbf4b6...``), in scratch folders at low priority with two
worker processes each, as in the record *The release 1.3 top under the
kit's DRC script*::

    nice -n 19 python3 $PDK_ROOT/ihp-sg13g2/libs.tech/klayout/tech/drc/run_drc.py \
      --path=final.gds --topcell=scan_correlator --run_dir=out --mp=2 --density_thr=1 --no_density

.. list-table::
   :header-rows: 1

   * - top
     - rule tables (37)
     - extra rules (272)
     - markers
   * - release 1.4
     - ended 1 h 44 min after the start
     - 0 markers, 7,369 s
     - 4,096 ``metal1_pin_Offgrid``, 1,024 inside each of the four banks
       of ``segment_correlator``, every other rule 0
   * - release 1.5
     - ended 1 h 42 min after the start
     - 0 markers, 6,425 s
     - 4,096 ``metal1_pin_Offgrid``, 1,024 inside each of the four banks
       of ``segment_correlator``, every other rule 0

The off-grid markers are the SRAM's own Metal1 pin shapes, the listed
finding of the earlier records, which sign-off's DRC does not count. The
density rules and the kit's antenna deck were left out, as before.

CI
--

``.ci/run`` on a clean clone of aada835 with an empty ``HOME`` passed in
22 minutes 45 seconds, after the release run, with the machine to itself
but for the DRC script above in its first ten minutes. Its test command now
also runs the lock and design checks of both compact configurations.

Not covered by this run: the stricter antenna deck on the tops of releases
1.4 and 1.5, and the kit's extra rules in sign-off's own DRC of those tops,
which ran the kit's main rules (the partitions ran every rule). The kit's
DRC script ran its extra rules over both tops, as above.
