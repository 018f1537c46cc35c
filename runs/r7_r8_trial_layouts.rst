r7 and r8: trial layouts of the instruction-set change
======================================================

Two flow runs (``make finish``) judged the changed RTL before the closing run. Neither
was a whole sign-off.

r7 took the new instruction forms and microcode with the per-channel lookahead
registers, still synthesized with equal arms built as gates (merge of 286be1b with the
instruction-set work). r8 took main at 1dc6f82: the same RTL with the reply records
cleared at reset and synthesis without the equal-arms option; the multicast
reservation (198e792) came after it.

.. list-table::
   :header-rows: 1

   * - figure
     - r6
     - r7
     - r8
   * - logic cells at synthesis
     - 50,049
     - 49,588
     - 46,410
   * - utilization at the floorplan
     - 51.9%
     - 52.1%
     - 51.5%
   * - placed WNS, before timing repair
     - -132.2 ps
     - -11.0 ps
     - +12.8 ps
   * - worst placed path
     - ``xbar_in_flit`` to ``look_address_q``
     - ``id_instruction`` to ``ex_ack_amount`` (popcount in ID)
     - met
   * - setup, flow's own report after routing
     - +8.1 ps
     - +15.9 ps
     - +32.0 ps
   * - hold, flow's own report
     - not recorded
     - +8.1 ps
     - +8.1 ps
   * - router DRC
     - 0
     - 0
     - 0

The placed WNS moved from -132 ps to within the 56 ps bound because the lookahead
address no longer passes the flit's type decode at the west pins (commit bc99f81):
on an unchanged copy of the flow the same fix alone gave +78.9 ps placed.

On r8 the sign-off command ran every layout and logic check but DRC and LVS
(``--only size,equiv,rtl,structure,crossings,placement,macros,grid,routing,antenna,
power,ir,corners,parasitics,slack,clocks,electrical,sdc,constrained,exceptions,goals``):
size, structure, placement, crossings, equiv, grid, macros, power, rtl, electrical,
parasitics, corners, slack, routing and IR (r6's feed points) passed; the antenna
check does not apply to the kit. The run was judged at that point and left to finish in
the background; the closing run repeats every check.
