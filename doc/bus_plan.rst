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

The figures come from ECO 2's routed database of run r24 (release 1.3, see the run table),
the closing run from a clean clone at d8dad08, measured by ``make bus-plan`` in that run. They
equal those of release 1.2 in the same run but for four slacks: ``outbound_data`` 106.0 ps
(107.6), ``send_header`` 121.1 ps (122.0) on its worst hop, ``out_header_q[53]`` to its
output pin, and two that moved by 0.1 ps. ECO 2's wiring lies beside the outbound port, but
none of those hops' nets is among its nets; the cause was not traced, as for the 2.4 ps of
release 1.2 against 1.1 (122.0 against 124.4 ps). Slack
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
     - 265 x 93
     - M2 17%, M3 16%, M4 35%, M5 6%, M6 26%, M7 1%
     - 92665
     - 601 (0)
     - 124.4
   * - writeback_address
     - 40
     - 5
     - 265 x 50
     - M2 13%, M3 16%, M4 27%, M5 10%, M6 32%, M7 2%
     - 16551
     - 146 (1)
     - 204.0
   * - read_return
     - 256
     - 1
     - 80 x 93
     - M2 12%, M3 15%, M4 21%, M5 24%, M6 17%, M7 11%
     - 35514
     - 527 (269)
     - 397.4
   * - line_fill
     - 256
     - 1
     - 224 x 91
     - M2 12%, M3 11%, M4 32%, M5 10%, M6 30%, M7 5%
     - 78747
     - 345 (0)
     - 124.4
   * - lookup
     - 40
     - 2
     - 177 x 74
     - M2 14%, M3 23%, M4 28%, M5 11%, M6 21%, M7 3%
     - 40162
     - 421 (0)
     - 72.8
   * - request_header
     - 64
     - 1
     - 177 x 52
     - M2 9%, M3 15%, M4 23%, M5 13%, M6 35%, M7 5%
     - 19631
     - 167 (55)
     - 204.0
   * - directory_read
     - 128
     - 1
     - 121 x 67
     - M2 11%, M3 11%, M4 20%, M5 22%, M6 25%, M7 11%
     - 77057
     - 61 (0)
     - 68.9
   * - directory_write
     - 128
     - 0
     - 138 x 133
     - M2 5%, M3 11%, M4 13%, M5 20%, M6 33%, M7 17%
     - 58563
     - 753 (0)
     - 80.6
   * - result_write
     - 64
     - 0
     - 96 x 94
     - M2 11%, M3 16%, M4 17%, M5 28%, M6 14%, M7 14%
     - 31776
     - 281 (1)
     - 276.4
   * - result_bypass
     - 64
     - 1
     - 80 x 70
     - M2 12%, M3 16%, M4 19%, M5 26%, M6 15%, M7 11%
     - 16569
     - 177 (0)
     - 450.6
   * - microcode_fetch
     - 64
     - 1
     - 87 x 86
     - M2 4%, M3 15%, M4 11%, M5 29%, M6 29%, M7 12%
     - 11116
     - 12 (0)
     - 506.0
   * - lock_address
     - 40
     - 1
     - 91 x 69
     - M2 7%, M3 10%, M4 23%, M5 18%, M6 27%, M7 15%
     - 9961
     - 112 (0)
     - 470.0
   * - line_word_write
     - 64
     - 0
     - 111 x 70
     - M2 5%, M3 14%, M4 17%, M5 28%, M6 18%, M7 18%
     - 27336
     - 143 (0)
     - 321.3
   * - line_word_read
     - 64
     - 1
     - 89 x 67
     - M2 4%, M3 7%, M4 16%, M5 15%, M6 40%, M7 18%
     - 92611
     - 0 (0)
     - 410.9
   * - memory_write
     - 256
     - 1
     - 53 x 75
     - M2 4%, M3 7%, M4 16%, M5 15%, M6 39%, M7 18%
     - 94212
     - 0 (0)
     - 599.0
   * - outbound_data
     - 256
     - 1
     - 211 x 186
     - M2 4%, M3 7%, M4 16%, M5 16%, M6 39%, M7 18%
     - 98317
     - 307 (0)
     - 106.0
   * - send_header
     - 64
     - 2
     - 170 x 72
     - M2 11%, M3 16%, M4 25%, M5 14%, M6 25%, M7 10%
     - 22632
     - 265 (0)
     - 121.1

The tightest buses are the directory read, which ends at ``wb_word`` with 68.9 ps to spare on
a path from way 7 through the tag compare and the hit select, of which about 240 ps is the
clock-to-output of the abstract SRAM view with its 10% derate, and the lock match from the
two lookahead address registers, 72.8 ps into the dispatcher's ``putx_target_q``. The
directory write data has 80.6 ps, from EX's owner operand into way 7, and the outbound data
reaches the west output pins with 107.6 ps. The write-back stream has 124.4 ps on its worst
hop, the input pin to ``in_flit_q``.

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
