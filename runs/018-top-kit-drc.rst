The release 1.3 top under the kit's DRC script
==============================================

The top of release 1.3's metal-only change (``scan_correlator_metal``) was
run once through the kit's own DRC script, every rule table and the extra
rules, over the flat GDS with its four partitions and the 17 SRAMs. The
file is the one that sign-off judged and that the record *The tops of
releases 1.2 and 1.3 under the kit's full rules* lists (SHA-256
``25769bc930506885...``, built at commit 3b27db9). Release 1.0's top went
through the same script in the record *The top's GDS under the kit's full
DRC rules*.

Run
---

The script ran on a copy of the GDS in a scratch folder, at low priority
and with two worker processes, because other runs share the machine. The
density rules were left out, since the chip's fill decides them, and so
was the kit's antenna deck, which the stricter deck of the record on
releases 1.2 and 1.3 covers::

    nice -n 19 python3 $PDK_ROOT/ihp-sg13g2/libs.tech/klayout/tech/drc/run_drc.py \
      --path=final.gds --topcell=scan_correlator --run_dir=out --mp=2 --density_thr=1 --no_density

``--density_thr`` sets the thread count that the script hands to every
deck, not only to the density deck, so it is given as 1 to keep each
KLayout process on one thread. One worker took the extra rules
(``sg13g2_maximal.drc``) at the start, and the other ran the 37 tables
one after another.

Rule tables
-----------

The 37 tables hold 590 rules and had all ended 1 h 22 min after the start.
The longest were ``angle`` (13 min 18 s), ``gatpolyfiller``,
``activfiller`` and ``offgrid`` (6 to 7 min each). One rule reports
markers:

.. list-table::
   :header-rows: 1

   * - tables
     - rules
     - markers
   * - 14 front-end tables (``activ`` to ``thickgateox``)
     - 50
     - 0
   * - 19 back-end tables (``metal1``, ``metaln``, ``via1``, ``vian``,
       the top metals, fillers, pads, seal ring and the rest)
     - 117
     - 0
   * - ``forbidden``, ``angle``, ``pin``
     - 230
     - 0
   * - ``offgrid``
     - 193
     - 4,096 ``metal1_pin_Offgrid``, every other rule 0

The deck reports the 4,096 markers once in the partition's cell
``segment_correlator``, and every one lies inside the outline of one of its
four ``RM_IHPSG13_1P_512x64_c2_bm_bist`` banks, 1,024 in each. They are the
SRAM's Metal1 pin shapes off the 5 nm grid, the finding of the record on
release 1.0's top, with the same count. The kit's two-port SRAM at the top
and all of our own layout, the spare clusters and the change's wiring
included, give no marker.

Extra rules
-----------

The extra rules ran in one process over the whole flat GDS, partitions
included, and ended 1 h 42 min (6,111 s) after the start without a marker
in any of their 272 rules. The script wrote no report for them, and its
log and summary read::

    Number of DRC errors for maximum rule set: 0
    KLayout DRC run for maximum ruleSet completed in 6111.01 seconds
    Violated rules are : {'metal1_pin_Offgrid'}
    Total DRC Run time: 6114.34 seconds (including execution, analysis, and reporting)

The script exits with 1 because of the SRAM's markers. It used at most
5.3 GB of memory (the ``angle`` table). On release 1.0's top the extra
rules took 3 h 5 min.

So the release 1.3 top passes every rule of the kit's DRC script but the
off-grid pins inside the kit's SRAM, which sign-off's DRC does not count
and which stay a listed finding.

Not checked
-----------

* The density rules and the kit's own antenna deck (see Run above).
* The tops of the spare base (``scan_correlator_spares``) and of the
  125 MHz grade did not go through the script. The spare base's GDS
  differs from this one only in the change's metal and vias at the top and
  in the partition.
