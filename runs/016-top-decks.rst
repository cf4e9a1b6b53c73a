The tops of releases 1.2 and 1.3 under the kit's full rules
===========================================================

The top configurations run the kit's main DRC rules, as sign-off does at a
release for a design of over 10,000 cells. As for release 1.1's top (the
record *The top's GDS under the kit's full DRC rules*), the extra rules and
the stricter antenna deck ran by themselves on the GDS of the 125 MHz
grade's top and of both tops of release 1.3, built at commit 3b27db9 in the
working build. The three files are byte for byte those that the release
run of the record *Release 1.3* rebuilt and signed off.

.. list-table::
   :header-rows: 1

   * - top
     - GDS SHA-256
   * - ``scan_correlator_125``
     - ``bb81862e268ef5ba...`` (as ``runs/release_1.2.sha256``)
   * - ``scan_correlator_spares``
     - ``e5ed6b0c62e496ed...``
   * - ``scan_correlator_metal``
     - ``25769bc930506885...``

Extra rules
-----------

``make check-extra-drc-NAME`` runs sign-off's DRC from a copy of the top's
configuration without ``[decks]``, with each partition as a black box that
its own whole run has passed with the extra rules::

    make check-extra-drc-scan_correlator_125 DECKS_JOBS=4
    PASS  drc          3 of 3 items passed, 2100 s
            note: black boxes, not checked inside: segment_correlator (passed in build/signoff/segment_correlator_125/report.json)
            note: black boxes, not checked inside: RM_IHPSG13_2P_512x32_c2_bm_bist (the kit's)
            note: density was not checked

.. list-table::
   :header-rows: 1

   * - top
     - extra rules
     - time
     - stricter antenna deck (31 rules)
     - time
   * - ``scan_correlator_125``
     - PASS, 3 of 3 items
     - 35 min, 4 jobs
     - no marker
     - 12 min, 4 threads
   * - ``scan_correlator_spares``
     - PASS, 3 of 3 items
     - 36 min, 5 jobs
     - no marker
     - 11 min, 4 threads
   * - ``scan_correlator_metal``
     - PASS, 3 of 3 items
     - 36 min, 5 jobs
     - no marker
     - 19 min, 4 threads

The partitions' own runs (``segment_correlator_125``,
``segment_correlator_spares``, ``segment_correlator_metal``) include the
extra rules and passed them.

Stricter antenna deck
---------------------

``make check-strict-antenna-NAME`` runs a copy of the kit's antenna deck in
which a diode counts only where it lies on the net itself, as the sign-off
command's notes on closing give it, over the flat GDS with the partitions'
cells, and fails on any marker::

    strict antenna deck on build/scan_correlator_metal/final/final.gds: 0 markers

The first tries wrote no report: the deck takes the report's path from the
GDS's folder, so a relative path pointed into the build folder of the
level. The target now passes an absolute path, and fails when the report is
missing or holds a marker. The spare clusters' diodes stay unused: the
metal-only change's nets, whose spare lies 117.5 um from its load in the
partition and 50.5 um at the top, need none.

Not checked
-----------

The kit's own DRC script (every table and ``sg13g2_maximal.drc``) was not
run over these flat GDS files; on release 1.0's top it took 3 hours
5 minutes and found only the SRAM's off-grid pins.
