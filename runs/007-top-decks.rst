The top's GDS under the kit's full DRC rules
============================================

The top's sign-off configuration runs the kit's main DRC rules, as the
sign-off command does at a release for a design of over 10,000 cells. The
partition's configuration runs the extra rules too and passes them. These
runs check the top's GDS against the rest by themselves, outside sign-off.

Earlier run
-----------

Before ``[decks]`` was added, a whole sign-off run of the top (the fourth
of the record *Top level through routing and its first sign-off runs*, on
the layout before the hold offset of commit 751cea8) ran the main and the
extra rules, with the partitions in the GDS, and passed them::

    signoff run <the top's configuration without [decks], on that layout> --out <run 4>
    PASS  drc          3 of 3 items passed, 3783 s

Its LVS failed only because the pending row for the partitions' pins
covered nothing that failed any more, and the row was removed.

The kit's full rule set on the release layout
---------------------------------------------

The top's GDS of the clean build in the record *One make signoff from a
clean checkout* (sha256 ``9f38533dee7e28ed...``, the file that its sign-off
run judged and that the release run rebuilt byte for byte) was checked
with the kit's own DRC script, every table and the extra rules, on four
processes, without the density rules, which the chip's fill decides, and
without the antenna rules, which the next section covers::

    python3 $PDK_ROOT/ihp-sg13g2/libs.tech/klayout/tech/drc/run_drc.py \
      --path=final.gds --topcell=scan_correlator --run_dir=extra --mp=4 --no_density

The script runs the rule tables one by one (37 of them here) and the extra
rules as one more deck, ``sg13g2_maximal.drc``. The 37 tables had all
ended 55 minutes after the start. All of them are clean of our layout, and
one reports the kit's SRAM:

.. list-table::
   :header-rows: 1

   * - table
     - markers
     - where
   * - 36 tables (Activ to TopVia2)
     - 0
     -
   * - ``offgrid``
     - 4,096 ``metal1_pin_Offgrid``
     - inside the 16 instances of ``RM_IHPSG13_1P_512x64_c2_bm_bist``

The same table on the kit's ``RM_IHPSG13_1P_512x64_c2_bm_bist.gds`` alone
gives 1,024 markers (for example at 687.481, 34.2 um), Metal1 pin shapes of
the macro that lie off the 5 nm grid. The deck reports them once in the
partition's cell, 1,024 for each of its four banks, and every one of the
4,096 lies inside a bank's outline. The macro is the kit's own and is not
changed, and sign-off's DRC does not count them.

The extra rules of the script's ``sg13g2_maximal.drc`` ran in one process
over the whole flat GDS, partitions included, and ended after 3 hours
5 minutes without a marker. The script's summary names the SRAM's off-grid
pins as the only rule broken::

    Number of DRC errors for maximum rule set: 0
    KLayout DRC run for maximum ruleSet completed in 11115.76 seconds
    Violated rules are : {'metal1_pin_Offgrid'}

The sign-off command's own DRC runs the extra rules in parts, with each
partition as a black box that its own run has passed with the extra rules.
We ran it on the same GDS with a copy of the top's configuration without
``[decks]`` (made in the build folder, not committed)::

    sed '/^\[decks\]/,$d' signoff/scan_correlator.toml >build/decks/scan_correlator.toml
    signoff run build/decks/scan_correlator.toml --only drc --out build/decks/run -j 8

    PASS  drc          3 of 3 items passed, 3600 s
            note: black boxes, not checked inside: segment_correlator (passed in build/signoff/segment_correlator/report.json)
            note: black boxes, not checked inside: RM_IHPSG13_2P_512x32_c2_bm_bist (the kit's)
            note: density was not checked

So the top's layout passes the kit's main and extra rules, flat and with
the partitions as black boxes, and the one class of marker that the kit's
script finds lies inside the kit's SRAM.

The stricter antenna deck
-------------------------

The sign-off command reads a partition only through its abstract, so an
antenna on a net that crosses a partition edge is not seen by its antenna
check. The kit's antenna deck passes most such nets, since it counts a
driver that only a higher metal joins. We ran a copy of the deck in which
a diode counts only where it lies on the net itself, as the command's notes
on closing give it::

    D=$PDK_ROOT/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks
    sed -e 's/area(d) > 0.16 ? 1 : 0/0/; s/{ var =>/{ "d" => diode, var =>/; s/area(#{var})/area(d) > 0.16 ? 0 : &/' \
      -e "s|^ *script_dir = .*|script_dir = '$D'|" $D/antenna.drc >strict.drc
    klayout -b -r strict.drc -rd input=final.gds -rd topcell=scan_correlator -rd report=antenna.lyrdb

.. list-table::
   :header-rows: 1

   * - GDS
     - run time
     - markers
   * - top, from the clean build
     - 24 min 53 s
     - none in any of the 31 antenna rules
   * - top after the kit-update ECO of the same build
     - 20 min 55 s
     - none

No net is above the kit's limit, so the flow's diode placement stays as it
is: a diode beside each partition input and beside each top gate that a
partition drives.
