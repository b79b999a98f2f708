.. ===========================================================================
.. top_t06_lvs_wells.rst: untied n-wells inside the slices at the top
.. ===========================================================================

==============================================
Run T06: Untied N-Wells inside the Slices
==============================================

1 Cause
=======

Run T05's top lvs failed its ``wells`` item with 1,216 n-wells that reach
no tap, all inside the slices' outlines, while the slice alone passes.
The slice's layout enters the top's GDS whole. In a top streamed with
``flow/common/gds.sh``, one slice's outline holds 152 merged n-well
polygons, as the slice's own ``final.gds`` does, and each of the 152
touches the n-well of one of the slice's ``TAPCELL_ASAP7_75t_R`` cells.
Both counts were made with KLayout on the two files. 1,216 is 8 x 152.

The sign-off lvs takes as taps only the cells whose master the top's own
database places with the class CORE WELLTAP. The top placed
``TAPCELL_ASAP7_75t_L``, after its first Vt, and the slice places
``TAPCELL_ASAP7_75t_R``. The master list that the check read from the top
(``layout/export.log``) holds the LVT tap alone:

.. code-block:: text

   MASTER shadow_slice BLOCK 8 6368.544
   MASTER TAPCELL_ASAP7_75t_L CORE_WELLTAP 4717 0.02916

The slice's RVT taps were therefore not counted, and every n-well of the
slices read as untied.

2 Fix
=====

``flow/stress_engine/tapcell.tcl`` now places ``TAPCELL_ASAP7_75t_R`` at
the top too. The two LEF macros differ only in their Vt obstruction layers
(RVTN and RVTP against LVTN and LVTP). Size, site, symmetry and supply
pins are the same. The old and the new script were run on T06's
floorplan (``t06_10_place.odb`` with every cell but the slices removed),
and both placed the same 4,717 taps at the same places and orientations
as T06 itself, so placement and routing are unchanged. The script is an
input of ``04_tapcell``, so the next ``make top-gds`` rebuilds the top from
that stage. The top report's Vt counts move by the 4,717 taps from L to R,
and the SLVT share is unchanged.

3 Measurement
=============

Three scratch tops were made from T06's global-route database, which has
no detailed routing. Two were filled by ``filler_placement`` with the
final stage's L, R and SL fillers, and in one of these the taps were then
swapped to the RVT master. Each was streamed by ``flow/common/gds.sh`` with
the kit's R, L and SL GDS and the slice's ``final.gds``, as ``top-gds``
does, and checked by ``signoff run --only lvs`` with a copy of
``signoff/stress_engine.toml`` that names the scratch files. The results
are listed below.

=====================  =====  ===================================================
Top                    Taps   lvs ``wells``
=====================  =====  ===================================================
T06, rows not filled   LVT    fail, 8,952 (the top's own gaps as well)
T06, filled            LVT    fail, 1,216, the first at 685.656, 63.318 um
                              (u_slice7)
T06, filled            RVT    pass
=====================  =====  ===================================================

In all three runs the items ``gds/wires``, ``gds/cells``, ``devices``,
``ports`` and ``shorts`` passed. ``opens`` failed with 32,774 of 32,776 nets
open, as it must without detailed routing.

The merge reads the slice's GDS into the kit's cells of the same names.
106 of the slice's 114 subcells then hold each shape twice and the
other 8 once. No cell is emptied or dropped, and ``gds/cells`` passes.
This was left as it is.

4 Not Checked
=============

No routed top with the fix was built, and no whole sign-off run was made.
The RVT case was a master swap on the T06 database, not a rerun from
``04_tapcell``. Only the tap positions of that stage were compared.
