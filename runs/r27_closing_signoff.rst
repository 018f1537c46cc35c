r27: closing sign-off of the 1 GHz grade
========================================

``make signoff THREADS=8 SIGNOFF_ARGS=--record`` from a clean clone of b836a89 (design commit
5895e9a; b836a89 adds only a document) with an empty build folder, in 26 minutes 33 seconds
on a machine that also ran three IR landings of the grade. It built the grade from synthesis
to GDS and its views, signed it off and ran the project's checks.

.. code-block:: text

    SIGNOFF PASS home_engine_1g: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

``record`` is not applicable, since the run wrote the grade's figures to ``runs/signoff.csv``;
the release run r28 compares with them. The clone's only changed file was that table. The
final DEF is ``d695d205``, the same as trial c of r26, built on the working tree at 5895e9a.

The project's checks passed: floorplan, layers and spare cells 32 of 32, the hub slot against
1.3's final DEF (``SLOT PASS: outline, 1344 pins and 30 blockages as the reference``), clocks
and SLVT share 5 of 5, scan shift through all 16 chains at 100 MHz, outputs known for 400
cycles after reset, bus plan 17 of 17, and the timing models against the block (1,338 ports,
none beyond 2 ps, at SS and FF).

.. list-table::
   :header-rows: 1

   * - figure
     - r27
     - 1.3 (r24)
   * - setup, func at SS
     - +14.6 ps, ``id_instruction[51]`` to ``ex_ack_amount[2]``
     - +57.0 ps at 1.111 ns
   * - hold, func at FF
     - +12.5 ps, ``first_data_q[57]`` to ``second_data_q[57]``
     - +1.0 ps
   * - setup, shift at SS
     - +181.6 ps
     - +172.3 ps
   * - clock insertion at SS (sign-off's mean), port skew
     - 288.3 ps, 25.5 ps (at most 50)
     - 
   * - clock spread over all sinks at SS (``make check-clocks``)
     - 93.0 ps (at most 100)
     - 91.9 ps (at most 111)
   * - SLVT cells
     - 761 of 57,354, 1.3%
     - 905 of 56,200, 1.6%
   * - hold buffers (``make hold-buffers``)
     - 2,267, 177.1 um2
     - 1,266
   * - cells: synthesis, placed
     - 48,431 and 58,010
     - 48,223 and 56,856
   * - standard-cell area, utilization
     - 9,534.6 um2, 54.3%
     - 9,400.3 um2, 53.8%
   * - power at the workload, typical corner
     - 104.1 mW (SRAMs 94.6 mW, estimates)
     - 94.1 mW
   * - IR drop at the assumed landing, VDD and VSS
     - 1.757% and 2.075%
     - 1.586% and 1.874%
   * - write-back and wake on the final netlist
     - 4 and 3 cycles
     - 4 and 3 cycles
   * - bench: requests per 1,000 cycles, microinstructions a request
     - 177.69, 4.187 (ratio 1.066)
     - 177.7, 4.19
   * - DRC, LVS
     - 0 violations (103 of 513 windows), LVS 7 of 7
     - the same

Latencies on the final netlist, from the sign-off's gate-level run ``latency`` (seed 1; the
other two random starts and the all-ones start give the same)::

    write-back 0: PUTX sampled at edge 29422, memory write at edge 29427: 4 cycles
    write-back 5: PUTX sampled at edge 31269, memory write at edge 31274: 4 cycles
    FIGURE writeback_cycles 4
    wake 0: INV_ACK sampled at edge 35421, WB_ACK sampled at edge 35427: 3 cycles
    wake 3: INV_ACK sampled at edge 36291, WB_ACK sampled at edge 36297: 3 cycles
    FIGURE wake_cycles 3

``make retime`` on the final database reads no failing endpoint in either mode, setup at SS or
hold at FF, at the flow's extraction.

Hold buffers by kind and by the group that they serve (``make hold-buffers``, from the head
of ``reports/hold_buffers.rpt``)::

    total 2267, area 177.1 um2
      scan_hop          726     54.5 um2
      sram_input        761     60.8 um2
      input_pin         733     58.3 um2
      register           47      3.5 um2
         631       0  u_pipeline.u_fetch.g_bank[1].u_bank.u_macro wd_in
         619       0  u_front.u_memory_port.fill_data_q[]
         111     108  u_front.u_outbound.g_queue[].g_slot[].header_q[]
         101     101  u_front.u_lock_table.g_address[].value_q[]
          86      86  u_front.u_inbound.u_response_fifo.g_entry[].value_q[]

The sign-off's proof against the RTL leaves 239 of 42,246 compare points to its random runs,
which found no difference (the groups are in r26). The hold buffers went from 1,266 to 2,267:
631 sit on the microcode write data into fetch bank 1 and 619 on the memory read data into
``fill_data_q``, both on paths with hundreds of picoseconds of setup slack. The fetch banks now
hang one level lower on the tree than in trial b, so their inputs need more hold, and the
repair keeps 15 ps of margin where 1.3 kept 8 ps. Figures that rest on the SRAM views are
estimates.
