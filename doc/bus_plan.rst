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

Most repeaters are buffers for wire and fanout. In run r31 the hold cells on the buses sit
mainly on the line-buffer write data, which ``read_return``, ``line_fill`` and
``line_word_write`` share, with 187 over the four lanes (about 700 in release 1.0). Between the
``mem_rdata`` pins, whose minimum input delay is 0, and ``fill_data_q`` there are 34 (269 in
run r14, about 650 in release 1.0). Hold repair also sized the input buffers of ``mem_rdata``
into delay cells, which adds no cell.

Measured figures
----------------

The figures are those of release 2.1, from the routed database of its closing run r31. That
run was made from a clean clone, and ``make bus-plan`` measured the database as one of the
checks that ``make signoff`` runs (the final DEF of r31, ``2a4aec58``, equals the one measured).
Slack is the worst setup slack at the slow corner in the functional mode at 1.000 ns, with the
flow's extraction, over every hop of the bus. The extent is the box around the bus's source,
station and end pins. Wire counts the routed length of every net between two stages, and a net
that also feeds another bus is counted whole, so the three buses from the line buffers show
nearly the same length. Figures of buses that start or end at an SRAM rest on the abstract SRAM
views and are estimates. Release 2.1 keeps 2.0's stations, layers and macro places, as 2.0 kept
1.3's. Only the repeaters, the sizes of the cells and the hold cells differ, since hold repair
may now use the kit's delay cells.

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
     - M2 17%, M3 16%, M4 35%, M5 5%, M6 26%, M7 1%
     - 92306
     - 572 (0)
     - 80.3
   * - writeback_address
     - 40
     - 5
     - 265 x 50
     - M2 15%, M3 15%, M4 29%, M5 9%, M6 29%, M7 2%
     - 16188
     - 155 (11)
     - 139.2
   * - read_return
     - 256
     - 1
     - 80 x 93
     - M2 13%, M3 14%, M4 21%, M5 23%, M6 18%, M7 10%
     - 39298
     - 533 (221)
     - 292.5
   * - line_fill
     - 256
     - 1
     - 226 x 90
     - M2 12%, M3 10%, M4 31%, M5 10%, M6 32%, M7 5%
     - 82595
     - 559 (187)
     - 80.3
   * - lookup
     - 40
     - 2
     - 179 x 59
     - M2 14%, M3 22%, M4 27%, M5 11%, M6 20%, M7 5%
     - 39264
     - 395 (15)
     - 66.9
   * - request_header
     - 64
     - 1
     - 179 x 51
     - M2 12%, M3 16%, M4 25%, M5 12%, M6 31%, M7 4%
     - 19060
     - 205 (86)
     - 139.2
   * - directory_read
     - 128
     - 1
     - 121 x 65
     - M2 12%, M3 12%, M4 19%, M5 22%, M6 24%, M7 12%
     - 74145
     - 35 (0)
     - 22.1
   * - directory_write
     - 128
     - 0
     - 125 x 132
     - M2 5%, M3 12%, M4 14%, M5 19%, M6 33%, M7 16%
     - 54629
     - 582 (1)
     - 32.0
   * - result_write
     - 64
     - 0
     - 94 x 93
     - M2 10%, M3 15%, M4 16%, M5 28%, M6 15%, M7 16%
     - 30691
     - 279 (2)
     - 233.3
   * - result_bypass
     - 64
     - 1
     - 76 x 68
     - M2 11%, M3 15%, M4 19%, M5 24%, M6 16%, M7 14%
     - 15459
     - 185 (0)
     - 388.5
   * - microcode_fetch
     - 64
     - 1
     - 98 x 87
     - M2 6%, M3 17%, M4 15%, M5 27%, M6 24%, M7 11%
     - 11978
     - 20 (0)
     - 324.1
   * - lock_address
     - 40
     - 1
     - 92 x 53
     - M2 7%, M3 9%, M4 21%, M5 16%, M6 30%, M7 17%
     - 9568
     - 89 (0)
     - 472.8
   * - line_word_write
     - 64
     - 0
     - 98 x 61
     - M2 5%, M3 12%, M4 17%, M5 26%, M6 24%, M7 16%
     - 32624
     - 370 (187)
     - 197.4
   * - line_word_read
     - 64
     - 1
     - 89 x 64
     - M2 3%, M3 6%, M4 14%, M5 16%, M6 42%, M7 18%
     - 97724
     - 0 (0)
     - 265.0
   * - memory_write
     - 256
     - 1
     - 56 x 74
     - M2 4%, M3 6%, M4 15%, M5 16%, M6 42%, M7 18%
     - 99057
     - 0 (0)
     - 453.2
   * - outbound_data
     - 256
     - 1
     - 211 x 186
     - M2 4%, M3 7%, M4 14%, M5 16%, M6 41%, M7 18%
     - 99564
     - 258 (0)
     - 125.5
   * - send_header
     - 64
     - 2
     - 177 x 72
     - M2 9%, M3 16%, M4 24%, M5 13%, M6 27%, M7 10%
     - 22526
     - 219 (1)
     - 98.7

The table below gives each bus's worst slack in 2.1 and 2.0 and on release 1.3's routed
database, timed the same way at 1.000 ns (run r26). Release 1.3 falls short on three buses,
which the grade closes by sizing and by the clock tree with no new station.

.. list-table:: Worst slack (ps) at 1.000 ns
   :header-rows: 1

   * - bus
     - 2.1 (r31)
     - 2.0 (r27)
     - 1.3 at 1.000 ns (r26)
   * - ``writeback``
     - 80.3
     - 84.2
     - 68.4
   * - ``writeback_address``
     - 139.2
     - 141.5
     - 148.0
   * - ``read_return``
     - 292.5
     - 322.1
     - 331.4
   * - ``line_fill``
     - 80.3
     - 84.2
     - 68.4
   * - ``lookup``
     - 66.9
     - 54.9
     - -38.2
   * - ``request_header``
     - 139.2
     - 141.5
     - 148.0
   * - ``directory_read``
     - 22.1
     - 30.7
     - -42.1
   * - ``directory_write``
     - 32.0
     - 43.6
     - -30.4
   * - ``result_write``
     - 233.3
     - 207.9
     - 165.4
   * - ``result_bypass``
     - 388.5
     - 330.6
     - 339.6
   * - ``microcode_fetch``
     - 324.1
     - 300.9
     - 395.0
   * - ``lock_address``
     - 472.8
     - 476.2
     - 359.0
   * - ``line_word_write``
     - 197.4
     - 265.9
     - 210.3
   * - ``line_word_read``
     - 265.0
     - 282.8
     - 299.9
   * - ``memory_write``
     - 453.2
     - 488.7
     - 488.0
   * - ``outbound_data``
     - 125.5
     - 243.2
     - 50.0
   * - ``send_header``
     - 98.7
     - 71.7
     - 65.1

The tightest buses of 2.1 are the directory read, 22.1 ps into ``wb_word`` through the tag
compare and the hit select, the directory write data from EX's operands, 32.0 ps, and the lock
match from the two lookahead address registers, 66.9 ps (run r31). In 2.0 the same three had
30.7, 43.6 and 54.9 ps (run r27), and at 900 MHz, in release 1.3, they had 68.9, 80.6 and
72.8 ps. Of the directory read's path, about 240 ps is the clock-to-output of the abstract
SRAM view with its 10% derate (run r27).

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
