Scan input buffers of the low-power tops
========================================

In the release run of commit 4f5536a (the run record *Rebuild of every
release on the mended RTL*) flat timing of release 1.4's two levels missed
by 0.151 ns in ``shift`` at the slow corner, from ``scan_in[14]`` to
``u_segment_3/g_bank[2].u_bank.memory_data[47]``, the falling-edge bank
input register at the head of partition 3's chain 2.

Cause
-----

The path, read in that run's flat report:

.. list-table::
   :header-rows: 1

   * - step
     - delay
   * - port ``scan_in[14]``, a 0.48 pF port net at the 1.5 ns slew limit
     - 0.830 ns
   * - the port's only buffer, ``max_length3811`` (buf_16), behind that slew
     - 1.013 ns
   * - two inverters of the top's repair
     - 0.308 ns
   * - the partition's buf_2 behind its pin, across its logic band
     - 0.799 ns, 0.120 ns of wire

The scan inputs are on the top's west edge. After the placement stage each
had a single buffer from that stage's repair, standing far towards the
partition that its chain feeds: ``max_length3811`` at x = 1,660 um, and
eleven scan inputs with their only buffer 730 to 1,730 um (Manhattan) from
the port in the final layout. ``buffer_ports`` in the clock
stage adds no buffer to a port that already drives a single buffer, and
the clock stage then keeps every port net with one load as it is, so no
later repair could shorten it. Each level's own run passes with its 16 ns
budget; flat, the port net, the buffer behind its slew and the 0.30 ns by
which the top launches after the partition's bank branch captures take
more than the half period leaves.

Change
------

The clock stage of the top (``flow/scan_correlator/clock.tcl``) takes a
list of input port patterns, ``port_buffers_at_ports``. Before
``buffer_ports``, the single buffer of each such port is moved to the port
and legalized, so the port net is short and the clock and route stages'
repair buffers the wire beyond it. ``flow/scan_correlator/low_power.tcl``
names ``scan_in*``; release 1.5's top takes the same setting, since its
settings file sources release 1.4's. The change moved 12 buffers in release
1.4's top and 13 in release 1.5's. No other configuration names the
setting, and their layouts are byte for byte those of the run of commit
4f5536a (``make check-layouts`` fails only on the two tops' DEF and GDS).

The earlier trial, which sized the partition's four scan-in buffers to
buf_8, is in the run record *Rebuild of every release on the mended RTL*.

Trial
-----

Release 1.4's top was built again from its floorplan with the change of
commit 3d18b6d in the working build, signed off alone, and its own checks
run with the partition's sign-off of the run of commit 4f5536a (the same
partition layout):

* The route stage ends without a setup miss on estimates; before, the
  shift pass there left ``scan_in[14]`` to ``u_segment_3/scan_in[2]`` at
  -0.824 ns.
* Sign-off passed every check but ``record``: setup slack moved from
  0.694 to 0.419 ns, now on ``conv_ready`` to
  ``u_output_merge.u_converter_output.out_data[19]`` through eleven hold
  buffers, which the hold repair puts on the core inputs for flat hold.
* Every check of ``make lp-own-checks`` passed, flat timing among them.

Release run
-----------

Commit 3d18b6d was cloned into a new folder, ``build/`` was linked to a new,
empty folder, and ``make signoff SIGNOFF_FLAGS=--record`` was run once on
this 15-core, 48 GB machine. It ended after 125 minutes with exit status
0: SIGNOFF PASS on all fifteen configurations, each renewing its figures in
``runs/signoff.csv``, every own check of every set passed, and the hand-off
views were written. Release 1.4's top is byte for byte the trial's. ``make
layout-hashes`` renewed the two tops' lines of ``runs/layouts.sha256``; the
other thirteen configurations' lines are unchanged.

.. list-table::
   :header-rows: 1

   * - item
     - commit 4f5536a
     - commit 3d18b6d
   * - release 1.4 flat setup, ``shift`` / ``func``, slow corner
     - -0.151 / +0.890 ns
     - +0.607 / +0.668 ns
   * - release 1.4 flat hold, fast corner
     - +0.007 ns
     - +0.007 ns
   * - release 1.4 top setup, ``func`` / ``shift``
     - +0.694 / +0.732 ns
     - +0.419 / +0.820 ns
   * - release 1.4 top hold
     - +0.076 ns
     - +0.073 ns
   * - release 1.4 top placed cells, hold-fix share
     - 21,560, 4.37%
     - 21,385, 4.33%
   * - release 1.4 flat ``clk_core`` insertion, skew
     - 4.193, 0.769 ns
     - 4.150, 0.723 ns
   * - release 1.5 flat setup, ``shift`` / ``func``, slow corner
     - +0.398 / +0.724 ns
     - +0.270 / +0.724 ns
   * - release 1.5 top setup, ``func`` / ``shift``
     - +0.859 / +1.391 ns
     - +0.849 / +0.920 ns
   * - release 1.5 block power (goal 84.0 mW)
     - 82.42 mW
     - 82.41 mW

Release 1.5's worst flat path is now ``scan_in[14]`` to
``u_segment_3/g_bank[0].u_bank.memory_enable``: the buf_16 at the port
drives 0.77 pF of wire to partition 3 with no repeater, and the partition's
buf_2 behind its pin takes 2.18 ns with that wire. The top's own run
passes it with its 16 ns budget, so its repair adds nothing there. It meets
by 0.270 ns, 0.128 ns less than the worst flat path of commit 4f5536a,
which was the reset's recovery into partition 3 in ``shift``
(+0.398 ns).

Not run
-------

The kit's own DRC script was not run over the two changed tops.

CI (``.ci/run``, a clean clone of commit 4fcf634, which adds this record,
with an empty ``HOME``) passed in 55 minutes, alone on this machine.
