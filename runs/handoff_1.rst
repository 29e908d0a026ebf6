Hand-off 1: views of both revisions at both levels
==================================================

``make handoff`` at commit ``ac36c39`` wrote the views of both revisions into ``build/handoff``
from the layouts of Clean rebuild 2 and ECO layout 1, in 55 s (a first run on a draft of the ECO
slice took 1 min 56 s, the top's views included). Each of the four folders holds eleven files:

.. code-block:: text

   swag_slice.gds  swag_slice.lef  swag_slice.v  swag_slice_{SS,TT,FF}.lib  swag_slice_{SS,TT,FF}.spef
   swag_slice_func.sdc  swag_slice_shift.sdc            (and the same for swag)

=======================  ==========================================================================
Check                    Result
=======================  ==========================================================================
files                    44, in ``base/swag_slice``, ``base/swag``, ``eco/swag_slice``, ``eco/swag``
constraints              no file holds a ``source`` line or a path of a tool installation
parasitics per corner    each corner is extracted in a run of its own from the kit's one rule set,
                         so the three SPEF files of a level are equal byte for byte
ECO top                  its netlist and SPEF are the base top's, its GDS streams the base top's
                         DEF with the ECO slice's layout, and the top cell's own shapes and
                         placements equal the base top's (``make eco-top-frozen``, 3,670,889
                         placements on 15 layers)
=======================  ==========================================================================

Not checked here: the views were not read back into another tool, and the GDS of each level was
checked by sign-off's DRC and LVS groups in its own run, not again after the copy.
