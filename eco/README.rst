ECO scripts and patches
=======================

These are the metal-only changes of earlier releases. The present layout, an all-layer release whose RTL carries
both changes, does not need them, and nothing in this tree's build, sign-off or CI runs them. Each runs from the
commit named below, with that commit's Makefile, configurations, design files and flow scripts; the files here are
byte for byte those of that commit.

- ECO 1, release 1.3: ``sx = 4`` legal below ``W = 256`` at one lane, on the release 1.2 one-lane database.
  ``eco1.patch`` (the RTL, model and bench change) and ``eco1.tcl`` (the edit). Check out tag ``v1.3`` (commit
  ``2a8768f``) and run ``make eco BUILD_NAME=xtc_one_lane_eco1``.
- ECO 2, release 1.5: every write to ``ERROR_CLEAR`` also clears the refused flags, and metal revision 1, on the
  release 1.4 one-lane database. ``eco2.patch`` (the RTL, model and bench change), ``eco2_paths.tcl``,
  ``eco2_edit.tcl``, ``eco2_route.tcl``, ``eco2_splice.py`` and ``eco2_final.tcl`` (the edit, the routing of the ten
  touched nets and their splice into the released wiring), ``eco2_layers.py`` (the GDS layer comparison) and
  ``eco2_picture.py`` with ``eco2_picture.tcl`` (the edit's picture). Check out tag ``v1.5`` (commit ``49265f7``) and
  run ``make eco BUILD_NAME=xtc_one_lane_eco2``.
- ``eco2_drc.py`` came after that tag: ``make eco-drc BUILD_NAME=xtc_one_lane_eco2`` runs the kit's DRC deck on ECO
  2's area in the release 1.4 and ECO 2 GDS and compares the markers. It runs at commit ``c8af6c2``, the last commit
  whose build holds ECO 2.
