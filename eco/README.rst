ECO patches
===========

Each folder here holds the patches of one change made after the RTL freeze.
``make`` applies them to a copy of the frozen sources under ``build/``, so
that the frozen design still builds as it stands, and the change's own
layout stage and sign-off configuration take that copy.

* ``sector_blanking/``: the detection blanking sector of release 1.1, on
  the top only.
* ``min_range_detect/``: the minimum-range detect rule of release 1.3, at
  both levels, applied after ``sector_blanking/`` and made in metal only on
  the release 1.3 spare base.
* ``low_power/``: the clock gating of release 1.4, at both levels, applied
  after ``min_range_detect/``. Both levels are laid out again from it.

The kit-update ECO changes no RTL and no test, so it has no patch. It is the
``eco`` stage of each level's layout flow, which works on the frozen routed
database (the layout flow notes, section Kit-update ECO).
