.. ===========================================================================
.. eco_e02_slice.rst: sign-off of the ECO revision's slice, repaired RTL
.. ===========================================================================

===================================================
Run E02: Slice of the ECO Revision, Repaired RTL
===================================================

The ECO revision keeps the base slice unchanged. ``make
signoff-eco-slice SIGNOFF_THREADS=1`` copied the final database, GDS,
netlist and views of run S12 (RTL b64a8ea, flow 6dfb54c, slice
constraints b8278de) into ``build/shadow_slice_eco`` and ran the
sign-off command on them with ``signoff/shadow_slice_eco.toml`` at
commit 9638e74, with ``--record``. It ran on one thread, beside the
top's detailed route on 14, and took 89 minutes.

.. code-block:: text

   PASS  frozen       19 of 19 items passed, 111 s
   PASS  slack        36 of 36 items passed, 398 s
   PASS  clocks       16 of 16 items passed, 2160 s
   PASS  drc          3 of 3 items passed, 3565 s
   PASS  mutants      2 of 2 items passed, 5527 s
           note: survivor 11 (all): rtl/slice/row_state.sv:20: '!core_rst_n' stuck at 0 in '!core_rst_n || !armed', in the logic of u_row_state.known
           note: survivor 108 (control): rtl/slice/slice_counters.sv:37: u_counters.g_counter[3].value[29] stuck at 0 (Yosys's $dff, pin Q, bit 29 of 32)
   SIGNOFF PASS shadow_slice_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The figures equal run S12's: setup +28.7 ps at SS, hold +3.2 ps at FF
in both modes (scan_en timed in the shift mode), 2,709.5 um2 of cells,
16,971 timed endpoints, 15 exceptions. They replace run E01's under
``shadow_slice_eco`` in ``runs/signoff.csv``.

The ECO revision's top has not been built, because its start is the
base's signed-off top.
