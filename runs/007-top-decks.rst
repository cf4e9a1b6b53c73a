The top's GDS under the kit's full DRC rules and a stricter antenna deck
=======================================================================

The top's sign-off configuration runs the kit's main DRC rules, as the
sign-off command does at a release for a design of over 10,000 cells. The
partition's configuration runs the extra rules too and passes them. These
runs check the top's GDS against the rest by themselves, outside sign-off.

Earlier run
-----------

Before ``[decks]`` was added, a whole sign-off run of the top (run 4 of
``runs/005-top-signoff.rst``, on the layout before the hold offset of
commit 751cea8) ran the main and the extra rules, with the partitions in the
GDS, and passed them::

    signoff run <the top's configuration without [decks], on that layout> --out <run 4>
    PASS  drc          3 of 3 items passed, 3783 s

Its LVS failed only because the pending row for the partitions' pins
covered nothing that failed any more, and the row was removed.

The kit's full rule set on the release layout
---------------------------------------------

The top's GDS of the clean build of ``runs/006-clean-signoff.rst`` (sha256
``9f38533dee7e28ed...``, the same file that its sign-off run judged) was
checked with the kit's own DRC script, every table and the extra rules, on
four processes, without the density rules, which the chip's fill decides::

    python3 $PDK_ROOT/ihp-sg13g2/libs.tech/klayout/tech/drc/run_drc.py \
      --path=final.gds --topcell=scan_correlator --run_dir=extra --mp=4 --no_density

EXTRA_RESULT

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
   * - top, clean build of ``runs/006-clean-signoff.rst``
     - 24 min 53 s
     - none in any of the 31 antenna rules
   * - top after the kit-update ECO (``runs/008-kit-update-eco.rst``)
     - 20 min 55 s
     - none

No net is above the kit's limit, so the flow's diode placement stays as it
is: a diode beside each partition input and beside each top gate that a
partition drives.
