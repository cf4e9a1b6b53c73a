ECO patches
===========

The kit-update ECO changes no RTL and no test, so this folder holds no
patch. The ECO is the ``eco`` stage of each level's layout flow, which works
on the frozen routed database (the layout flow notes, section Kit-update
ECO). A functional change after the freeze would go here as a patch that
``make`` applies to a copy of the sources, so that the frozen design still
builds as it stands.
