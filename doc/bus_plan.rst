Bus plan
========

The home engine moves most of its data on a few wide buses that cross the block: the
write-back stream from the west crossbar pins to the east memory pins, the outbound data from
the line buffers in the south band to the west output register, the eight directory ways of
the north row into one hit select, and the headers that the lock table and the context store
take from the inbound port. The two fixed latencies leave no cycle to spare for extra
stations, so the stations below are the registers of the RTL's own pipeline, and the distance
is covered by placement, layers and repeaters.

A bus is in this plan when it is 32 bits or wider and its sources and ends lie more than a
third of the block apart, that is more than 88.3 um across the 265.0 um width or more than
63.1 um along the 189.3 um height. We found the buses by taking the worst path to every
endpoint of the routed design, measuring the distance from its start to its end and grouping
the endpoints by register name. Narrower vectors that reach as far, such as the next program
counter into the 48 context records and the lock-table links, are left to the ordinary
timing reports.

Buses and stations
------------------

Stations are the registers that a bus passes after its source, up to its end. The response
and request buffers sit beside the input register and are loaded from it, so a flit that
waits in a buffer passes one more register than the stations below. The write-back stream has
four stations after the input register, which gives the four cycles of the write-back
latency.

.. list-table::
   :header-rows: 1

   * - bus
     - bits
     - source
     - stations
     - end
   * - ``writeback``
     - 256
     - ``xbar_in_flit[319:64]`` (west)
     - ``in_flit_q`` (with the response buffer), ``first_data_q`` (station 1),
       ``second_data_q`` (station 2), ``g_slot[*].data_q`` (east staging), ``wdata_q``
       (output register)
     - ``mem_wdata`` (east)
   * - ``writeback_address``
     - 40
     - ``xbar_in_flit[61:22]``
     - ``in_flit_q``, ``first_address_q``, ``second_address_q``, ``slot_address_q``,
       ``req_q[39:0]``
     - ``mem_req[39:0]``
   * - ``read_return``
     - 256
     - ``mem_rdata`` (east)
     - ``fill_data_q``
     - line-buffer write data
   * - ``line_fill``
     - 256
     - ``xbar_in_flit[319:64]``
     - ``in_flit_q`` (with the response buffer)
     - line-buffer write data
   * - ``lookup``
     - 40
     - ``xbar_in_flit[61:22]``
     - ``in_flit_q`` (with both buffers), ``look_request_address_q`` and
       ``look_response_address_q``
     - lock-table match and every register that it reaches
   * - ``request_header``
     - 64
     - ``xbar_in_flit[63:0]``
     - ``in_flit_q`` (with both buffers)
     - header bank of the context store
   * - ``directory_read``
     - 8 x 128
     - directory ways
     - ``wb_word`` (after the hit select)
     -
   * - ``directory_write``
     - 128
     - EX operands, correction (``wb_word``, ``wb_syndrome``), ``INJECT_A`` and ``INJECT_B``
     - none
     - directory ways
   * - ``result_write``
     - 64
     - ``wb_word``, ``wb_result``
     - none
     - register banks of the context store
   * - ``result_bypass``
     - 64
     - ``wb_word``, ``wb_result``
     - ``last_data``, ``last_second_data``
     -
   * - ``microcode_fetch``
     - 64
     - microcode macros
     - ``id_instruction``
     -
   * - ``lock_address``
     - 40
     - ``ex_a[39:0]``
     - address of victim entries 48 to 51
     -
   * - ``line_word_write``
     - 64
     - ``ex_a``
     - none
     - line-buffer write data
   * - ``line_word_read``
     - 64
     - line buffers
     - ``wb_result``
     -
   * - ``memory_write``
     - 256
     - line buffers
     - ``g_slot[*].data_q`` (east staging)
     -
   * - ``outbound_data``
     - 256
     - line buffers
     - ``out_payload_q`` (west output register)
     - ``xbar_out_flit[319:64]`` (west)
   * - ``send_header``
     - 64
     - EX operands
     - outbound queue ``header_q``, ``out_header_q`` (with ``launch_header_q`` for data
       messages)
     - ``xbar_out_flit[63:0]``

Layers and repeaters
--------------------

Signals are routed on M2 to M7, since M8 and M9 carry the power mesh and the keep-out
obstructs M1 to M7 over the monitor. We give no bus layers of its own. The router takes the
west-east runs on the horizontal layers M4 and M6, and the runs between the macro rows and
the logic band on M5 and M7. Repeaters are the buffers and inverters that placement, tree and
routing repair put on a bus. None is placed by hand.

Most repeaters are buffers for wire and fanout. Hold buffers are left mainly between the
``mem_rdata`` pins, whose minimum input delay is 0, and ``fill_data_q`` (269 in run r14,
about 650 in release 1.0). The line-buffer write data, which ``read_return``, ``line_fill``
and ``line_word_write`` share, had about 700 in 1.0 and has none since its SRAMs are
clocked from their pins.

Measured figures
----------------

The figures come from the routed database of the 1 GHz grade, the closing run r27 from a clean
clone, measured by ``make bus-plan`` (the final DEF of r27 equals the one measured). Slack is
the worst setup slack at the slow corner in the functional mode at 1.000 ns, with the flow's
extraction, over every hop of the bus. The extent is the box around the bus's source, station
and end pins. Wire counts the routed length of every net between two stages, and a net that
also feeds another bus is counted whole, so the three buses from the line buffers show nearly
the same length. Figures of buses that start or end at an SRAM rest on the abstract SRAM
views and are estimates. The grade keeps 1.3's stations, layers and macro places; only the
repeaters and the sizes of the cells between them differ.

.. list-table::
   :header-rows: 1

   * - bus
     - bits
     - stations
     - extent (um)
     - layers
     - wire (um)
     - repeaters (hold)
     - slack (ps)
   * - writeback
     - 256
     - 5
     - 265 x 95
     - M2 17%, M3 16%, M4 35%, M5 6%, M6 26%, M7 1%
     - 93442
     - 705 (40)
     - 84.2
   * - writeback_address
     - 40
     - 5
     - 265 x 48
     - M2 17%, M3 17%, M4 29%, M5 8%, M6 27%, M7 2%
     - 16287
     - 160 (5)
     - 141.5
   * - read_return
     - 256
     - 1
     - 80 x 93
     - M2 14%, M3 12%, M4 20%, M5 24%, M6 18%, M7 13%
     - 36606
     - 926 (667)
     - 322.1
   * - line_fill
     - 256
     - 1
     - 225 x 92
     - M2 12%, M3 9%, M4 32%, M5 10%, M6 31%, M7 6%
     - 79423
     - 459 (50)
     - 84.2
   * - lookup
     - 40
     - 2
     - 179 x 60
     - M2 14%, M3 23%, M4 28%, M5 12%, M6 19%, M7 4%
     - 39712
     - 439 (7)
     - 54.9
   * - request_header
     - 64
     - 1
     - 179 x 66
     - M2 11%, M3 16%, M4 25%, M5 13%, M6 30%, M7 5%
     - 19147
     - 217 (108)
     - 141.5
   * - directory_read
     - 128
     - 1
     - 121 x 68
     - M2 8%, M3 12%, M4 18%, M5 22%, M6 28%, M7 12%
     - 82010
     - 33 (0)
     - 30.7
   * - directory_write
     - 128
     - 0
     - 130 x 131
     - M2 6%, M3 11%, M4 15%, M5 18%, M6 33%, M7 17%
     - 55649
     - 563 (0)
     - 43.6
   * - result_write
     - 64
     - 0
     - 98 x 94
     - M2 10%, M3 14%, M4 17%, M5 27%, M6 16%, M7 16%
     - 32229
     - 241 (0)
     - 207.9
   * - result_bypass
     - 64
     - 1
     - 83 x 71
     - M2 13%, M3 12%, M4 20%, M5 23%, M6 18%, M7 14%
     - 18445
     - 184 (0)
     - 330.6
   * - microcode_fetch
     - 64
     - 1
     - 94 x 83
     - M2 4%, M3 16%, M4 14%, M5 28%, M6 26%, M7 12%
     - 11906
     - 19 (0)
     - 300.9
   * - lock_address
     - 40
     - 1
     - 81 x 50
     - M2 6%, M3 10%, M4 23%, M5 21%, M6 25%, M7 15%
     - 10009
     - 93 (0)
     - 476.2
   * - line_word_write
     - 64
     - 0
     - 103 x 63
     - M2 4%, M3 10%, M4 16%, M5 28%, M6 22%, M7 20%
     - 27940
     - 186 (48)
     - 265.9
   * - line_word_read
     - 64
     - 1
     - 90 x 66
     - M2 3%, M3 7%, M4 15%, M5 17%, M6 41%, M7 17%
     - 96164
     - 1 (0)
     - 282.8
   * - memory_write
     - 256
     - 1
     - 53 x 75
     - M2 4%, M3 7%, M4 15%, M5 16%, M6 41%, M7 17%
     - 97869
     - 0 (0)
     - 488.7
   * - outbound_data
     - 256
     - 1
     - 211 x 186
     - M2 4%, M3 8%, M4 15%, M5 17%, M6 41%, M7 17%
     - 98041
     - 259 (0)
     - 243.2
   * - send_header
     - 64
     - 2
     - 173 x 71
     - M2 10%, M3 16%, M4 24%, M5 16%, M6 26%, M7 8%
     - 22774
     - 227 (1)
     - 71.7

Release 1.3's routed database, timed the same way at 1.000 ns (run r26), falls short on three
buses; the grade closes them by sizing and by the clock tree, with no new station:

.. list-table:: Worst slack (ps) at 1.000 ns
   :header-rows: 1

   * - bus
     - 1 GHz grade (r27)
     - 1.3 at 1.000 ns (r26)
   * - ``writeback``
     - 84.2
     - 68.4
   * - ``writeback_address``
     - 141.5
     - 148.0
   * - ``read_return``
     - 322.1
     - 331.4
   * - ``line_fill``
     - 84.2
     - 68.4
   * - ``lookup``
     - 54.9
     - -38.2
   * - ``request_header``
     - 141.5
     - 148.0
   * - ``directory_read``
     - 30.7
     - -42.1
   * - ``directory_write``
     - 43.6
     - -30.4
   * - ``result_write``
     - 207.9
     - 165.4
   * - ``result_bypass``
     - 330.6
     - 339.6
   * - ``microcode_fetch``
     - 300.9
     - 395.0
   * - ``lock_address``
     - 476.2
     - 359.0
   * - ``line_word_write``
     - 265.9
     - 210.3
   * - ``line_word_read``
     - 282.8
     - 299.9
   * - ``memory_write``
     - 488.7
     - 488.0
   * - ``outbound_data``
     - 243.2
     - 50.0
   * - ``send_header``
     - 71.7
     - 65.1

The tightest buses of the grade are the directory read, 30.7 ps into ``wb_word`` through the
tag compare and the hit select, of which about 240 ps is the clock-to-output of the abstract
SRAM view with its 10% derate, the directory write data from EX's operands, 43.6
ps, and the lock match from the two lookahead address registers, 54.9 ps. At 900 MHz, in
release 1.3, the same three had 68.9, 80.6 and 72.8 ps.

Check
-----

``make bus-plan`` runs ``scripts/bus_plan.tcl`` in the router on ``final.odb`` and is one of
the checks that ``make signoff`` runs after the sign-off command. It extracts the wires as the
finishing step does, finds every stage of the plan by register, port and macro pin names,
measures each bus and writes the table above to ``reports/bus_plan.rpt`` with the database and
commit that it measured. A bus fails when:

- its worst setup slack at the slow corner is negative,
- any wire between its stages lies outside M2 to M7, or none is routed,
- the number of stations found in series differs from the plan. Each station must have a
  multiple of the bus width in bits, and every bit that is not constant must be fed from the
  stage before (a buffer may also be fed from the register of its own stage).

The check was seen to fail on a copy of the routed database in which bit 0 of station 2 was
bypassed and its net routed again on M8 and M9. The write-back bus then reported 3 of 5
stations in series and wires on M8 and M9, and four buses that share the rerouted net also
failed on M8 and M9.

Hold is not measured per bus, since sign-off checks it with every other path, and neither is
the shift mode, in which every bus runs at 100 MHz.
