Runs
====

.. list-table::
   :header-rows: 1

   * - run
     - level
     - stage reached
     - WNS (ns)
     - TNS (ns)
     - hold WNS (ns)
     - overflow (edges)
     - DRC
     - area (um2)
   * - ``001-first-synthesis``
     - segment_correlator
     - synthesis
     - +1.29 (fan-out wire estimate)
     - 0
     - not run
     -
     -
     - 824,679 (600,410 banks)
   * - ``001-first-synthesis``
     - scan_correlator
     - synthesis
     - +1.35 (fan-out wire estimate)
     - 0
     - not run
     -
     -
     - 455,096 without the partitions
   * - ``002-placement``, first
     - segment_correlator
     - global placement
     - -1.100
     - -3.102
     - not run
     - 9
     -
     - 
   * - ``002-placement``
     - segment_correlator
     - detailed placement
     - -0.307
     - -0.307
     - not run
     - 15
     -
     - 879,981
   * - ``002-placement``
     - scan_correlator
     - detailed placement
     - +0.507
     - 0
     - not run
     - 27
     -
     - 7,032,149 with the partitions
   * - ``003-partition-signoff``
     - segment_correlator
     - detailed placement
     - +0.687
     - 0
     - not run
     - 13
     -
     - 879,301
   * - ``003-partition-signoff``
     - segment_correlator
     - clock tree and repair
     - +0.492
     - 0
     - +0.051
     -
     -
     - 893,589
   * - ``003-partition-signoff``
     - segment_correlator
     - detailed route, extracted
     - +0.849
     - 0
     - +0.048
     - 0
     - 0
     - 895,344
   * - ``003-partition-signoff``
     - segment_correlator
     - sign-off
     - +0.829
     - 0
     - +0.065
     - 0
     - 0
     - 895,344
   * - ``005-top-signoff``
     - scan_correlator
     - detailed placement
     - -0.066
     - -0.066
     - not run
     - 0
     -
     - 7,038,475 with the partitions
   * - ``005-top-signoff``
     - scan_correlator
     - clock tree and repair
     - +0.748
     - 0
     - +0.080
     -
     -
     - 7,048,440
   * - ``005-top-signoff``
     - scan_correlator
     - detailed route, extracted
     - +0.940
     - 0
     - +0.075
     - 0
     - 0
     - 7,060,364
   * - ``005-top-signoff``
     - scan_correlator
     - final, with the GDS
     - +0.940
     - 0
     - +0.077
     -
     - 0
     - 7,060,364
   * - ``005-top-signoff``
     - scan_correlator
     - sign-off
     - +0.561
     - 0
     - +0.090
     - 0
     - 0
     - 8,622,551 die
   * - ``006-clean-signoff``
     - segment_correlator
     - sign-off, clean checkout
     - +0.829
     - 0
     - +0.065
     - 0
     - 0
     - 1,625,136 die
   * - ``006-clean-signoff``
     - scan_correlator
     - sign-off, clean checkout
     - +0.561
     - 0
     - +0.090
     - 0
     - 0
     - 8,622,551 die
   * - ``007-top-decks``
     - scan_correlator
     - kit's full DRC and strict antenna deck on the GDS
     - 
     - 
     - 
     - 
     - 0 with the extra rules, flat; 4,096 off-grid markers inside the kit's SRAM
     - 
   * - ``008-kit-update-eco``
     - segment_correlator
     - ECO, extracted
     - +0.812
     - 0
     - +0.065
     - 7, rerouted
     - 0
     - 899,120
   * - ``008-kit-update-eco``
     - segment_correlator
     - ECO sign-off
     - +0.785
     - 0
     - +0.057
     - 0
     - 0
     - 1,625,136 die
   * - ``008-kit-update-eco``
     - scan_correlator
     - ECO, extracted
     - +0.926
     - 0
     - +0.079
     - 0
     - 0
     - 7,064,340
   * - ``008-kit-update-eco``
     - scan_correlator
     - ECO sign-off
     - +0.238
     - 0
     - +0.067
     - 0
     - 0
     - 8,622,551 die
   * - ``009-release``
     - segment_correlator
     - release sign-off
     - +0.829
     - 0
     - +0.065
     - 0
     - 0
     - 1,625,136 die
   * - ``009-release``
     - scan_correlator
     - release sign-off
     - +0.561
     - 0
     - +0.090
     - 0
     - 0
     - 8,622,551 die
   * - ``009-release``
     - segment_correlator ECO
     - release sign-off
     - +0.785
     - 0
     - +0.057
     - 0
     - 0
     - 1,625,136 die
   * - ``009-release``
     - scan_correlator ECO
     - release sign-off
     - +0.238
     - 0
     - +0.067
     - 0
     - 0
     - 8,622,551 die
   * - ``010-blanking-change``
     - scan_correlator blanking change
     - ECO stage and sign-off
     - +0.211
     - 0
     - +0.073
     - 0
     - 0
     - 8,622,551 die
   * - ``011-release-1.1``
     - scan_correlator blanking change
     - release sign-off
     - +0.211
     - 0
     - +0.073
     - 0
     - 0
     - 8,622,551 die
   * - ``012-speed-grade``
     - segment_correlator 125 MHz
     - placement
     - -0.660
     - -0.660
     - not run
     - 7
     -
     - 1,625,136 die
   * - ``012-speed-grade``
     - segment_correlator 125 MHz
     - sign-off
     - +0.551
     - 0
     - +0.036
     - 0
     - 0
     - 1,625,136 die
   * - ``012-speed-grade``
     - scan_correlator 125 MHz
     - placement
     - -0.628
     - -4.693
     - not run
     - 3
     -
     - 8,622,551 die
   * - ``012-speed-grade``
     - scan_correlator 125 MHz
     - sign-off
     - +0.176
     - 0
     - +0.034
     - 0
     - 0
     - 8,622,551 die
   * - ``013-release-1.2``
     - segment_correlator 125 MHz
     - release sign-off
     - +0.551
     - 0
     - +0.036
     - 0
     - 0
     - 1,625,136 die
   * - ``013-release-1.2``
     - scan_correlator 125 MHz
     - release sign-off
     - +0.176
     - 0
     - +0.034
     - 0
     - 0
     - 8,622,551 die
   * - ``014-spare-base``
     - segment_correlator spares
     - sign-off
     - +0.785
     - 0
     - +0.057
     - 0
     - 0
     - 1,625,136 die
   * - ``014-spare-base``
     - scan_correlator spares
     - sign-off
     - +0.209
     - 0
     - +0.073
     - 0
     - 0
     - 8,622,551 die
   * - ``015-metal-change``
     - segment_correlator 1.3
     - sign-off
     - +0.785
     - 0
     - +0.057
     - 0
     - 0
     - 1,625,136 die
   * - ``015-metal-change``
     - scan_correlator 1.3
     - sign-off
     - +0.197
     - 0
     - +0.072
     - 0
     - 0
     - 8,622,551 die
   * - ``017-release-1.3``
     - segment_correlator spares
     - release sign-off
     - +0.785
     - 0
     - +0.057
     - 0
     - 0
     - 1,625,136 die
   * - ``017-release-1.3``
     - scan_correlator spares
     - release sign-off
     - +0.209
     - 0
     - +0.073
     - 0
     - 0
     - 8,622,551 die
   * - ``017-release-1.3``
     - segment_correlator 1.3
     - release sign-off
     - +0.785
     - 0
     - +0.057
     - 0
     - 0
     - 1,625,136 die
   * - ``017-release-1.3``
     - scan_correlator 1.3
     - release sign-off
     - +0.197
     - 0
     - +0.072
     - 0
     - 0
     - 8,622,551 die
   * - ``019-power-recovery``
     - segment_correlator lp, release 1.3 RTL, tree for power
     - sign-off
     - +1.012
     - 0
     - +0.058
     - 0
     - 0
     - 1,625,136 die
   * - ``019-power-recovery``
     - segment_correlator lp, first patch
     - sign-off
     - +1.066
     - 0
     - +0.060
     - 0
     - 0
     - 1,625,136 die
   * - ``019-power-recovery``
     - scan_correlator lp, first (gate-level runs failed)
     - sign-off
     - +0.739
     - 0
     - +0.024
     - 0
     - 0
     - 8,622,551 die
   * - ``019-power-recovery``
     - scan_correlator lp, clk_cfg balanced ahead
     - sign-off
     - +0.948
     - 0
     - -0.034
     - 0
     - 0
     - 8,622,551 die
   * - ``019-power-recovery``
     - segment_correlator lp
     - sign-off
     - +0.943
     - 0
     - +0.033
     - 0
     - 0
     - 1,625,136 die
   * - ``019-power-recovery``
     - scan_correlator lp, after the hold ECO
     - sign-off
     - +0.839
     - 0
     - +0.084
     - 0
     - 0
     - 8,622,551 die
   * - ``020-release-1.4``
     - segment_correlator lp
     - release sign-off
     - +0.943
     - 0
     - +0.033
     - 0
     - 0
     - 1,625,136 die
   * - ``020-release-1.4``
     - scan_correlator lp
     - release sign-off
     - +0.839
     - 0
     - +0.084
     - 0
     - 0
     - 8,622,551 die
   * - ``021-area-recovery``, trial A
     - segment_correlator compact
     - placement, open strips at 0.75
     - +1.214
     - 0
     - not run
     - 3 tracks
     -
     - 1,249,737 die
   * - ``021-area-recovery``, trial B
     - segment_correlator compact
     - placement, read select reordered
     - +0.330
     - 0
     - not run
     - 53 tracks
     -
     - 1,249,737 die
   * - ``021-area-recovery``, trial C
     - segment_correlator compact
     - placement, soft blockages at 0.75
     - -6.720
     - -16.101
     - not run
     - 2 tracks
     -
     - 1,249,737 die
   * - ``021-area-recovery``, trial D
     - segment_correlator compact
     - placement, soft blockages at 0.85
     - +1.107
     - 0
     - not run
     - 1 track
     -
     - 1,249,737 die
   * - ``021-area-recovery``
     - segment_correlator compact
     - sign-off
     - +0.542
     - 0
     - +0.037
     - 0
     - 0
     - 1,249,737 die
   * - ``021-area-recovery``, first top
     - scan_correlator compact
     - sign-off, antenna failed
     -
     -
     -
     - 0
     -
     - 6,681,201 die
   * - ``021-area-recovery``
     - scan_correlator compact
     - sign-off
     - +0.911
     - 0
     - +0.080
     - 0
     - 0
     - 6,681,201 die
   * - ``022-release-1.5``
     - segment_correlator compact
     - release sign-off
     - +0.542
     - 0
     - +0.037
     - 0
     - 0
     - 1,249,737 die
   * - ``022-release-1.5``
     - scan_correlator compact
     - release sign-off
     - +0.911
     - 0
     - +0.080
     - 0
     - 0
     - 6,681,201 die
   * - ``024-rebuild-on-mended-rtl``
     - segment_correlator
     - release sign-off
     - +1.060
     - 0
     - +0.082
     - 0
     - 0
     - 1,625,136 die
   * - ``024-rebuild-on-mended-rtl``
     - segment_correlator_eco
     - release sign-off
     - +0.936
     - 0
     - +0.058
     - 0
     - 0
     - 1,625,136 die
   * - ``024-rebuild-on-mended-rtl``
     - scan_correlator
     - release sign-off
     - +0.800
     - 0
     - +0.082
     - 0
     - 0
     - 8,622,551 die
   * - ``024-rebuild-on-mended-rtl``
     - scan_correlator_eco
     - release sign-off
     - +0.609
     - 0
     - +0.047
     - 0
     - 0
     - 8,622,551 die
   * - ``024-rebuild-on-mended-rtl``
     - scan_correlator_blanking
     - release sign-off
     - +0.552
     - 0
     - +0.040
     - 0
     - 0
     - 8,622,551 die
   * - ``024-rebuild-on-mended-rtl``
     - segment_correlator_125
     - release sign-off
     - +0.578
     - 0
     - +0.037
     - 0
     - 0
     - 1,625,136 die
   * - ``024-rebuild-on-mended-rtl``
     - scan_correlator_125
     - release sign-off
     - +0.472
     - 0
     - +0.102
     - 0
     - 0
     - 8,622,551 die
   * - ``024-rebuild-on-mended-rtl``
     - segment_correlator_spares
     - release sign-off
     - +0.936
     - 0
     - +0.058
     - 0
     - 0
     - 1,625,136 die
   * - ``024-rebuild-on-mended-rtl``
     - scan_correlator_spares
     - release sign-off
     - +0.549
     - 0
     - +0.040
     - 0
     - 0
     - 8,622,551 die
   * - ``024-rebuild-on-mended-rtl``
     - segment_correlator_metal
     - release sign-off
     - +0.936
     - 0
     - +0.058
     - 0
     - 0
     - 1,625,136 die
   * - ``024-rebuild-on-mended-rtl``
     - scan_correlator_metal
     - release sign-off
     - +0.549
     - 0
     - +0.041
     - 0
     - 0
     - 8,622,551 die
   * - ``024-rebuild-on-mended-rtl``
     - segment_correlator_lp
     - release sign-off
     - +0.854
     - 0
     - +0.007
     - 0
     - 0
     - 1,625,136 die
   * - ``024-rebuild-on-mended-rtl``
     - scan_correlator_lp
     - release sign-off
     - +0.694
     - 0
     - +0.076
     - 0
     - 0
     - 8,622,551 die
   * - ``024-rebuild-on-mended-rtl``
     - segment_correlator_compact
     - release sign-off
     - +0.612
     - 0
     - +0.038
     - 0
     - 0
     - 1,249,737 die
   * - ``024-rebuild-on-mended-rtl``
     - scan_correlator_compact
     - release sign-off
     - +0.859
     - 0
     - +0.097
     - 0
     - 0
     - 6,681,201 die
   * - ``025-scan-input-buffers``
     - scan_correlator_lp
     - release sign-off
     - +0.419
     - 0
     - +0.073
     - 0
     - 0
     - 8,622,551 die
   * - ``025-scan-input-buffers``
     - scan_correlator_compact
     - release sign-off
     - +0.849
     - 0
     - +0.093
     - 0
     - 0
     - 6,681,201 die

The pictures in this folder are written by ``flow/lib/picture.tcl``, after
placement for ``*_place.png`` and with ``FLOW_PICTURE_STAGE=final`` on each
configuration's routed DEF for ``*_final.png`` (``FLOW_BUILD`` and
``FLOW_BLOCK_DIR`` naming the configuration's build and its partition's
views), with ``FLOW_PICTURE_SPARES=1`` for the spare maps ``*_map.png`` of
the spare bases and the low-power and compact levels. They are reduced with
ImageMagick (``convert -resize 700x -colors 64``, 1000 pixels wide for the
top). The pictures of the final layouts and the placements are those of the
layouts that the mended RTL builds (the run record *Rebuild of every release
on the mended RTL*), and those of the tops of releases 1.4 and 1.5 are of
the layouts of the run record *Scan input buffers of the low-power tops*. The congestion maps and trial pictures of release 1.5
come from ``flow/lib/congestion_map.tcl`` (``make congestion-LEVEL_compact``,
and the same script on the trial builds), 400 pixels wide and 500 for the
close views, and show the layouts of the record *Area recovery of release
1.5*. The sign-off excerpts ``*_signoff.txt`` are the check lines of each
configuration's own log in the release run of commit 3d18b6d, each with its
figures line.
