Hand-off 3: views of release 1.2
================================

``make handoff`` wrote the views of both revisions into ``build/handoff`` in 86 s, in the clone
in which the release 1.2 layouts were built and signed off (commit 60b064c, run record Release
runs 3). The tops are the layout of run record Top placement 5 (DEF md5 ``b2cfb187``), the base
slice is release 1.0's (DEF md5 ``3c24dc94``) and the ECO slice is that of run record ECO layout 3
(DEF md5 ``97d3a119``). Each of the four folders holds the same eleven files as in Hand-off 1.

=======================  ==========================================================================
Check                    Result
=======================  ==========================================================================
files                    44, in ``base/swag_slice``, ``base/swag``, ``eco/swag_slice``, ``eco/swag``
constraints              no file holds a ``source`` line or a path of a tool installation
netlists of the tops     ``base/swag/swag.v`` and ``eco/swag/swag.v`` are equal (md5 ``e68b517e``),
                         as the ECO top is the base top's routed layout
=======================  ==========================================================================

The views were not read back into another tool.
