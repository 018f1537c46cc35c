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
third of the block apart, that is more than 87.6 um across the 262.7 um width or more than
62.6 um along the 187.7 um height. We found the buses by taking the worst path to every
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

Most repeaters are hold buffers. About 650 sit between the ``mem_rdata`` pins, whose minimum
input delay is 0, and ``fill_data_q``, and about 700 sit in front of the line-buffer write
data, which ``read_return``, ``line_fill`` and ``line_word_write`` share.

Measured figures
----------------

The figures come from the routed database of run r6 (see the run table), the signed-off
layout, measured with ``make bus-plan``. Slack
is the worst setup slack at the slow corner in the functional mode, with the flow's
extraction, over every hop of the bus. The extent is the box around the bus's source, station
and end pins. Wire counts the routed length of every net between two stages, and a net that
also feeds another bus is counted whole, so the three buses from the line buffers show nearly
the same length. Figures of buses that start or end at an SRAM rest on the abstract SRAM
views and are estimates.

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
     - 265 x 81
     - M2 18%, M3 10%, M4 36%, M5 5%, M6 31%, M7 1%
     - 94989
     - 686 (86)
     - 121.4
   * - writeback_address
     - 40
     - 5
     - 265 x 70
     - M2 15%, M3 12%, M4 29%, M5 11%, M6 27%, M7 5%
     - 17686
     - 237 (34)
     - 218.0
   * - read_return
     - 256
     - 1
     - 80 x 93
     - M2 13%, M3 14%, M4 22%, M5 24%, M6 17%, M7 10%
     - 40635
     - 1311 (1053)
     - 399.3
   * - line_fill
     - 256
     - 1
     - 230 x 83
     - M2 12%, M3 8%, M4 30%, M5 10%, M6 35%, M7 5%
     - 84703
     - 891 (547)
     - 121.4
   * - lookup
     - 40
     - 2
     - 168 x 98
     - M2 17%, M3 25%, M4 28%, M5 12%, M6 15%, M7 3%
     - 37157
     - 437 (41)
     - 131.8
   * - request_header
     - 64
     - 1
     - 168 x 70
     - M2 12%, M3 13%, M4 21%, M5 15%, M6 32%, M7 7%
     - 21583
     - 345 (181)
     - 277.8
   * - directory_read
     - 128
     - 1
     - 121 x 62
     - M2 13%, M3 12%, M4 19%, M5 25%, M6 23%, M7 8%
     - 70341
     - 54 (0)
     - 62.8
   * - directory_write
     - 128
     - 0
     - 121 x 128
     - M2 6%, M3 10%, M4 14%, M5 18%, M6 34%, M7 17%
     - 66996
     - 1319 (626)
     - 91.0
   * - result_write
     - 64
     - 0
     - 96 x 90
     - M2 9%, M3 13%, M4 18%, M5 23%, M6 20%, M7 17%
     - 39093
     - 627 (478)
     - 213.3
   * - result_bypass
     - 64
     - 1
     - 91 x 68
     - M2 10%, M3 10%, M4 20%, M5 19%, M6 22%, M7 18%
     - 15462
     - 111 (41)
     - 499.8
   * - microcode_fetch
     - 64
     - 1
     - 87 x 82
     - M2 6%, M3 11%, M4 17%, M5 24%, M6 34%, M7 7%
     - 12192
     - 6 (0)
     - 407.4
   * - lock_address
     - 40
     - 1
     - 94 x 69
     - M2 8%, M3 7%, M4 21%, M5 18%, M6 28%, M7 18%
     - 9280
     - 102 (0)
     - 464.3
   * - line_word_write
     - 64
     - 0
     - 86 x 68
     - M2 6%, M3 13%, M4 16%, M5 29%, M6 21%, M7 15%
     - 28647
     - 576 (514)
     - 345.2
   * - line_word_read
     - 64
     - 1
     - 57 x 56
     - M2 3%, M3 7%, M4 10%, M5 22%, M6 46%, M7 11%
     - 96453
     - 0 (0)
     - 396.8
   * - memory_write
     - 256
     - 1
     - 64 x 68
     - M2 4%, M3 7%, M4 12%, M5 21%, M6 45%, M7 11%
     - 100406
     - 0 (0)
     - 479.5
   * - outbound_data
     - 256
     - 1
     - 211 x 186
     - M2 4%, M3 8%, M4 11%, M5 21%, M6 45%, M7 11%
     - 99182
     - 259 (0)
     - 152.6
   * - send_header
     - 64
     - 2
     - 175 x 62
     - M2 12%, M3 13%, M4 27%, M5 13%, M6 25%, M7 10%
     - 20917
     - 242 (0)
     - 139.2

The tightest buses are the ones that the specification names as risks. The directory read
ends at ``wb_word`` with 59.7 ps to spare, on a path from way 2 through the tag compare and
the hit select, of which 240 ps is the clock-to-output of the abstract SRAM view with its 10%
derate. The lock match from the lookahead address register has 74.4 ps, and the directory
write data 82.7 ps. The write-back stream has most of its margin inside the block, and its worst
path is the input pin to ``in_flit_q``, because the payload half of the input register is
placed near station 1 rather than at the west edge (``in_flit_q[165]`` sits 173 um in, behind
three repeaters).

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
