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

Most repeaters are hold buffers. About 650 sit between the ``mem_rdata`` pins, whose minimum
input delay is 0, and ``fill_data_q``, and about 700 sit in front of the line-buffer write
data, which ``read_return``, ``line_fill`` and ``line_word_write`` share.

Measured figures
----------------

The figures come from the routed database of run r9 (see the run table), the closing
run from a clean clone at ef91a3f, measured with ``make bus-plan`` after the sign-off
command had written its record. Slack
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
     - 265 x 92
     - M2 18%, M3 10%, M4 36%, M5 5%, M6 30%, M7 1%
     - 89698
     - 577 (20)
     - 147.2
   * - writeback_address
     - 40
     - 5
     - 265 x 44
     - M2 19%, M3 11%, M4 30%, M5 10%, M6 29%, M7 2%
     - 15558
     - 160 (44)
     - 169.9
   * - read_return
     - 256
     - 1
     - 80 x 93
     - M2 14%, M3 13%, M4 21%, M5 23%, M6 18%, M7 11%
     - 39670
     - 1354 (1095)
     - 405.9
   * - line_fill
     - 256
     - 1
     - 226 x 91
     - M2 11%, M3 7%, M4 31%, M5 10%, M6 35%, M7 6%
     - 81577
     - 877 (576)
     - 147.2
   * - lookup
     - 40
     - 2
     - 168 x 60
     - M2 16%, M3 26%, M4 28%, M5 12%, M6 14%, M7 4%
     - 29730
     - 391 (93)
     - 174.8
   * - request_header
     - 64
     - 1
     - 168 x 50
     - M2 13%, M3 12%, M4 22%, M5 11%, M6 38%, M7 3%
     - 17039
     - 313 (176)
     - 263.4
   * - directory_read
     - 128
     - 1
     - 121 x 65
     - M2 10%, M3 12%, M4 19%, M5 22%, M6 26%, M7 11%
     - 74987
     - 42 (0)
     - 74.7
   * - directory_write
     - 128
     - 0
     - 121 x 134
     - M2 7%, M3 11%, M4 14%, M5 20%, M6 34%, M7 15%
     - 65468
     - 1317 (521)
     - 43.2
   * - result_write
     - 64
     - 0
     - 96 x 94
     - M2 11%, M3 15%, M4 17%, M5 26%, M6 15%, M7 15%
     - 31356
     - 357 (126)
     - 325.2
   * - result_bypass
     - 64
     - 1
     - 79 x 72
     - M2 13%, M3 14%, M4 20%, M5 23%, M6 15%, M7 15%
     - 15263
     - 156 (42)
     - 439.3
   * - microcode_fetch
     - 64
     - 1
     - 102 x 86
     - M2 4%, M3 12%, M4 11%, M5 28%, M6 33%, M7 12%
     - 13224
     - 27 (0)
     - 455.5
   * - lock_address
     - 40
     - 1
     - 106 x 63
     - M2 7%, M3 10%, M4 21%, M5 17%, M6 34%, M7 13%
     - 9228
     - 93 (0)
     - 441.0
   * - line_word_write
     - 64
     - 0
     - 91 x 64
     - M2 6%, M3 12%, M4 17%, M5 26%, M6 23%, M7 17%
     - 30856
     - 666 (532)
     - 333.8
   * - line_word_read
     - 64
     - 1
     - 85 x 66
     - M2 3%, M3 7%, M4 16%, M5 16%, M6 41%, M7 18%
     - 97573
     - 0 (0)
     - 381.5
   * - memory_write
     - 256
     - 1
     - 57 x 75
     - M2 4%, M3 7%, M4 16%, M5 16%, M6 40%, M7 18%
     - 99074
     - 0 (0)
     - 517.2
   * - outbound_data
     - 256
     - 1
     - 211 x 186
     - M2 4%, M3 7%, M4 15%, M5 16%, M6 40%, M7 18%
     - 98804
     - 256 (0)
     - 264.0
   * - send_header
     - 64
     - 2
     - 178 x 68
     - M2 11%, M3 13%, M4 26%, M5 12%, M6 31%, M7 6%
     - 21504
     - 213 (0)
     - 106.6

The tightest buses are the ones that the specification names as risks. The directory write
data has 43.2 ps, on a path from the error-injection register of the ring's core registers
into way 5's write data; the functional write data from EX has more. The directory read ends
at ``wb_word`` with 74.7 ps to spare, on a path from way 4 through the tag compare and the hit
select, of which about 240 ps is the clock-to-output of the abstract SRAM view with its 10%
derate. The send header reaches the west output pins with 106.6 ps, and the write-back stream
has 147.2 ps on its worst hop, the input pin to ``in_flit_q``. The lock match from the two
lookahead address registers has 174.8 ps (74.4 ps in r6, from the single register that the
type decode at the pins fed).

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
