Hand-off 2: views of release 1.1
================================

``make handoff`` wrote the views of both revisions into ``build/handoff`` from the working build
in 1 min 33 s (05:11 to 05:13), with the repository at commit d8c9e00. The tops are the release
1.1 layout of run record Top placement 4 (DEF md5 ``6396595e``), and the slices are release 1.0's.
Each of the four folders holds the same eleven files as in Hand-off 1.

=======================  ==========================================================================
Check                    Result
=======================  ==========================================================================
files                    44, in ``base/swag_slice``, ``base/swag``, ``eco/swag_slice``, ``eco/swag``
constraints              no file holds a ``source`` line or a path of a tool installation
parasitics per corner    the three SPEF files of the top are equal byte for byte, as the kit's one
                         rule set gives them
slices                   the base slice's GDS equals that of Clean rebuild 4 shape for shape (its
                         date fields aside), so the slice views are release 1.0's
=======================  ==========================================================================

These views are not signed off: release 1.1 has no passing sign-off run of each top configuration
yet, and the views were written from a working build, not from a clean ``make signoff``. The views
were not read back into another tool.
