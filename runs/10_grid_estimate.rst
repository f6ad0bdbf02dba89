Supply grid for the register files' load
=======================================

Layout A (runs/09_route_signoff.rst) missed the 3% drop limit on both rails:

.. code-block:: text

    FAIL  ir  drop/VDD 4.78% > 3%: 33.5 mV at u_bank2.u_count_ram.u_macro
              drop/VSS 3.53% > 3%: 24.7 mV at u_bank1.u_count_ram.u_macro

Diagnosis
---------

Sign-off's analysis loads each register file with its Liberty power on the
workload (5.85 mW) and the 2 mW per instance of the locked limits, so 7.85 mW
each, 62.8 of the 86.9 mW of the block, all in the south band. The register
files' supply pins are 45 horizontal M4 stripes of each rail across their
8.36 um width. The old grid took them to M6 only through the core's M5 straps
at a 5.4 um pair pitch, one or two of each rail over a register file, and
reached the M9 feed points through M7 straps at 10.8 um and 1.6 um M8 and M9
straps.

scripts/ir_estimate.tcl solves each rail with ``analyze_power_grid`` on a
floorplan or placed database, fed only at the bump points of the sign-off
configuration, with sign-off's sheet and via resistances and the same loads
(7.85 mW per register file, 24 mW of standard cells spread by area, or over
the tap cells before placement). On the old grid at the floorplan it gave
34.2 mV on VDD and 24.9 mV on VSS at the same two register files, against
sign-off's 33.5 and 24.7 mV on the routed layout, so each candidate below was
judged at the floorplan.

Candidates
----------

Each row is the old grid with the changes named, at the floorplan of commit
deb9e0e with the loads over the tap cells (build/scratch, not kept). All rows
but the first use the cut pitch of 0.34 x 0.08 um between M6 and M7.

.. list-table::
   :header-rows: 1

   * - Grid
     - VDD (mV)
     - VSS (mV)
     - Note
   * - old grid
     - 34.2
     - 24.9
     - 
   * - old grid, new M6 to M7 cut pitch
     - 34.8
     - 25.6
     - fewer V6 cuts
   * - M5 at 1.08 um over each register file
     - 28.7
     - 21.3
     - 
   * - and M6 at 1.08 um over them, M7 at 5.4 um
     - 23.4
     - 18.3
     - 
   * - and M7 at 2.16 um over them
     - 27.0
     - 20.9
     - cuts the core's M7 to M8 vias there
   * - M7 1.0 um wide at 5.4 um, M8 and M9 2.0 um
     - 16.1
     - 12.8
     - breaks M7.W.2 (0.64 um at most)
   * - M7 0.544 um at 3.6 um, M8 and M9 1.96 um
     - 19.1
     - 15.4
     - 
   * - M7 0.544 um at 2.7 um, M8 and M9 1.96 um
     - 17.9
     - 13.2
     - 
   * - the same without M6 over the register files
     - 18.3
     - 13.4
     - chosen, M6 left to signals
   * - M7 0.608 um at 2.7 um
     - 16.7
     - 12.8
     - not taken, a width the routed layouts have not tried

M7 is the layer that limits. Its straps may be at most 0.64 um wide and an
odd multiple of 0.032 um, so the chosen grid keeps 0.544 um and halves the
pitch to 2.7 um, which takes 40% of M7 where signals used under 2% of the
wire length on layout A. M8 and M9 carry no signals and go to 1.96 um, the
widest under the 2 um limit with 1 um or more between long edges (M8.S.8).
Dense M6 over the register files gained 0.4 mV and would take half of the M6
tracks over the south band, which the signals between banks need, so it was
left out.

Result
------

``make ir-estimate`` on the placed database of commit 7fe9f1c
(build/flow/3_place.odb):

.. code-block:: text

    IR ESTIMATE VDD 17.4 mV 2.48% at u_bank2.u_count_ram.u_macro (101.1740, 19.1040)
    IR ESTIMATE VSS 13.0 mV 1.85% at u_bank2.u_arm_ram.u_macro (75.1360, 18.7200)

.. list-table::
   :header-rows: 1

   * - Rail
     - Layout A, sign-off
     - Old grid, estimate at floorplan
     - New grid, estimate at placement
     - New grid, sign-off (runs/12, 3e4a1ec)
   * - VDD
     - 33.5 mV (4.78%)
     - 34.2 mV
     - 17.4 mV (2.48%)
     - 19.2 mV (2.75%)
   * - VSS
     - 24.7 mV (3.53%)
     - 24.9 mV
     - 13.0 mV (1.85%)
     - 13.5 mV (1.93%)
