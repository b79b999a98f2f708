.. ===========================================================================
.. eco_e01_slice.rst: sign-off of the ECO revision's slice
.. ===========================================================================

==========================================
Run E01: Slice of the ECO Revision
==========================================

The ECO revision keeps the base slice unchanged. ``make
signoff-eco-slice`` copied the slice's final database, GDS, netlist and
views of run S08 into ``build/shadow_slice_eco`` and ran the sign-off
command on them with ``signoff/shadow_slice_eco.toml`` (commit bb467aa,
6 cores, ``--record``). The run took 26 min.

.. code-block:: text

   PASS  frozen       19 of 19 items passed, 139 s
   PASS  slack        36 of 36 items passed, 154 s
   PASS  drc          3 of 3 items passed, 1230 s
   SIGNOFF PASS shadow_slice_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The ``frozen`` check compares the database with the base slice's
``final.def`` and finds it unchanged. The figures equal run S08's: setup
+27.4 ps at SS, hold +2.5 ps at FF, 2,703.7 um2 of cells, 6,368.5 um2 of
die. The mutation check's three survivors (10, 12 and 108) are those that
verification.rst lists as out of the bench's reach. The figures are in
``runs/signoff.csv`` under ``shadow_slice_eco``.

The base slice's own sign-off was run again on the same commit, with the
views that now carry the extracted wires (run S09, 6 cores, 20 min):
``SIGNOFF PASS shadow_slice: 28 passed``, with the figures of run S08.

The ECO revision's top has not been built, because its start is the
base's signed-off top.
