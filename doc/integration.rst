Integration notes
=================

The home engine is one flat block, ``home_engine``, placed four times on the hub, one
copy for each address-interleaved home slice. These notes give what the hub needs to
place, power, time and test it. Ports, flits, flow control and registers are in the
interface document (Interface of the home engine); the block's own plan is in the
specification and the floorplan notes.

Figures that rest on the SRAM macros (their timing, power and IR drop) are estimates:
the macros are abstract views with a typical timing view alone and no layout beyond
their pins and obstructions.

Release 2.1: gated SRAM clocks
------------------------------

Release 2.1 takes the place of 2.0 in the same hub slot: the same level ``home_engine_1g``,
outline, keep-out, macro places, pin positions, layers, function, registers, microcode image,
latencies and port budgets (``make check-slot``: 1,344 pins, the outline and the 30 blockages
equal to 1.3's). Each of its 34 SRAM clock pins has a clock gate of its own that opens only in a
cycle in which the pin's port is enabled, so its power follows the traffic. Its views come from
``make views`` in ``build/home_engine_1g/views/``; never mix them with 2.0's, which
``make released`` writes to ``build/released/src_2.0/build/home_engine_1g/views/``.

What differs from 2.0 for the hub:

.. list-table::
   :header-rows: 1

   * - item
     - 2.1
     - 2.0
   * - power at the sign-off's workload, typical corner (run r31)
     - 24.8 mW (SRAMs 15.9 mW)
     - 104.1 mW (SRAMs 94.6 mW)
   * - power of an idle engine (after reset and microcode load, no request), typical corner
     - 9.1 mW, from the project's own run (``make idle-power``) with its stated activity:
       clocks running, every other input and register output still, every clock gate closed
     - about 101 mW (every SRAM clock runs)
   * - ceiling with every SRAM port enabled in every cycle
     - about 101 mW (the same run with every SRAM gate open)
     - the same
   * - static IR drop, 2 mW added to every SRAM, all 32 landings
     - 1.11% at the assumed landing, 1.03% to 1.39% over the 32 landings (run r32, repeated as r37)
     - 2.51% at the worst landing (workload power alone)
   * - clock insertion at SS, registers and SRAMs, and spread
     - 261.3 to 325.8 ps, 64.5 ps
     - 233.6 to 326.6 ps, 93.0 ps
   * - hold buffers
     - 1,140
     - 2,267
   * - SLVT cells
     - 591, 1.0%
     - 761, 1.3%

The hub's power grid must carry the ceiling, since a burst of traffic that enables every SRAM
port runs the block at 2.0's power; the average follows the workload. The 256 cycles of
directory initialization after each core reset enable all eight directory ways.

Test behaviour of the gated SRAM clocks:

- In shift (``scan_en`` high) every gate is open, so the macros are clocked as in 2.0, and
  their contents are not kept across a shift.
- In capture (``scan_en`` low, ``test_mode`` high) the gates follow their enables, as all of
  the block's clock gates do. The macros stay black boxes to scan.
- The scan chains, their order and their inversions are 2.1's own (``reports/scan_chains.rpt``
  of the build), 16 chains with the ring flops alone on chain 15. Patterns of 2.0 do not apply.

The 1 GHz grade
---------------

Release 2.0 is the block at 1 GHz, level ``home_engine_1g``. It drops into the same hub slot as
release 1.3: the same outline, keep-out, macro places, pin positions and layers, checked
against 1.3's final DEF by ``make check-slot`` (1,344 pins, the outline and the 30 blockages
equal). No pin moved. Its function, registers and microcode image are 1.3's, since both ECOs
are folded into its RTL; it carries ``STATUS.corrected`` and the fix of the empty multicast in
its own logic, and needs no workaround image.

What differs from 1.3 for the hub:

.. list-table::
   :header-rows: 1

   * - item
     - 1 GHz grade
     - 1.3 (900 MHz)
   * - core clock
     - 1.000 ns
     - 1.111 ns
   * - port budgets, crossbar and memory, input and output delay
     - 500 ps and 400 ps
     - 555 ps and 445 ps
   * - scan ports of chains 0 to 14 in ``func``
     - 500 ps
     - 555 ps
   * - crossings between the clocks and the core reset, from the pin
     - 1.000 ns
     - 1.111 ns
   * - clock insertion at SS, registers and SRAMs
     - 233.6 to 326.6 ps
     - 244.2 to 336.1 ps
   * - SLVT cells
     - 761, 1.3%
     - 905, 1.6%
   * - hold buffers
     - 2,267
     - 1,266
   * - power at the workload, typical corner
     - 104.1 mW (SRAMs 94.6 mW)
     - 94.1 mW
   * - static IR drop at the assumed landing, VDD and VSS
     - 1.76% and 2.08%
     - 1.59% and 1.87%
   * - scan chains of 839 flops, which invert from ``scan_in`` to ``scan_out``
     - 0 and 7
     - 0 and 10

The ring, its budgets (4 ns against ``ring_clk``) and the shift mode at 100 MHz are the same.
The grade's netlist, placement and tree are its own, so its timing models, parasitics and scan
patterns must come from its own views, never from 1.3's. Its views come from ``make views``
(the default level) in ``build/home_engine_1g/views/``, with the same file names; those of the
900 MHz releases come from ``make released``, in ``build/released/src/build/<level>/views/``.

Views
-----

Release 1.3 is ECO 2 (doc/eco2.rst) on release 1.2's routed block, and 1.2 is ECO 1
(doc/eco.rst) on 1.1's: the same outline, pins, placement, base layers, clock tree and power
grid in all three. ECO 1 adds ``STATUS.corrected`` (interface document, Registers); ECO 2 keeps
a multicast with an empty mask out of the request slots, which fixes the fault of 1.1 and 1.2
described below. Both are built from spare cells and wired on M1 to M4. ``make released``
writes the views of 1.1, 1.2 and 1.3 into ``build/released/src/build/<level>/views/``, and
``make views`` those of the 1 GHz grade into ``build/home_engine_1g/views/``. The file names
are the same.

Each level's views are written from the final database of the routed block. The models, the parasitics and the constraints come from
sessions of the router's timer, one corner or one mode at a time.

.. list-table::
   :header-rows: 1

   * - view
     - file
     - corner and source
   * - layout
     - ``home_engine.gds``
     - the merged stream: routed DEF with the kit's cell layouts; the SRAMs are empty
       cells, as their abstract views have no layout
   * - abstract
     - ``home_engine.lef``
     - the final database, written in the SS session
   * - timing models
     - ``home_engine_ss.lib``, ``home_engine_ff.lib``
     - SS (0.63 V, 100 C) and FF, func mode, one session a corner, SDC without port
       drivers; SRAM arcs from their typical view (estimates)
   * - netlist
     - ``home_engine.v``, ``home_engine_power.v``
     - the final netlist with scan, and the same with supply pins
   * - parasitics
     - ``home_engine_ss.spef``, ``home_engine_ff.spef``
     - extracted in each corner's session (the kit has one set of extraction rules,
       so the two differ only in rounding)
   * - constraints
     - ``home_engine_func.sdc``, ``home_engine_shift.sdc``
     - each mode's SDC as read at SS, every value resolved

Times are in ps and capacitances in fF, in the models and the SDC files alike. Each
view depends on the content of its inputs, not on their dates, so a database that is
written again unchanged redoes nothing. The GDS is streamed without time stamps for
this reason.

Reading the timing models
-------------------------

The models are written from the func SDC with the port drivers left out, so that the hub
times its own drivers once. Each arc counts from the block's clock pin with the tree
inside the model. Four points matter when the hub reads them:

- The arcs carry no clock uncertainty. The hub applies its own.
- Setup and hold arcs already carry the block's 5% OCV. The clock-to-output arcs are
  written without it, because the hub's cell derate reaches them. A hub that does not
  derate the block's cell sees its clock to output 5% short at the late edge and 5% long
  at the early one, 10 to 33 ps at SS.
- Liberty has no form for ``set_max_delay -ignore_clock_latency``. The reset pins
  ``rst_n`` and ``ring_rst_n`` are therefore modelled as clocked inputs with a setup
  arc only. The block's own bound, one period of the pin's clock from the pin without
  hold, is kept in the mode's SDC, and the hub keeps it on its own reset paths.
- ``scan_en`` and ``test_mode`` are held by case analysis in func mode and have no arc.

The mode SDC files name a register near the mean clock arrival as the reference of each
port budget. The sign-off command, with its own extraction and timer, picks a different
register near the same mean. The files also keep the ``BUFx2_ASAP7_75t_R`` driver that
sign-off assumed at every input, which the hub replaces with its real drivers.

Model against the block
-----------------------

``make check-views`` compares each model with the block's own netlist and parasitics at
the same corner (``scripts/check_model.tcl``). The block is timed with the model's SDC,
without clock uncertainty and with the reset pins as clocked inputs. One instance of the
model is timed as the hub reads it, on ports taken from the abstract, with the SDC's
clocks, its 5 fF output load and the 5% cell derate. For every port the script takes
setup and hold at an input and the latest and earliest clock to output at an output,
each from the rising edge at the clock pin. It fails when one port differs by more than
2 ps, or has a check on one side alone.

The tolerance of 2 ps is the interpolation of the output tables at 5 fF, which lies
between two load points, with the tables' rounding to 0.01 ps. A port driver counted
into the model (about 25 ps), or a fast model that took the slow corner's clock to
output (about 300 ps), lies far beyond it.

The table gives the worst figure of each group (largest setup, hold and latest output,
smallest earliest output) and the largest difference at one port, model minus block, in
ps, measured on ECO 2's database of run r24 (release 1.3). Against release 1.2's (run r24 as
well) a group's worst figure moved by at most 1.7 ps, in the crossbar groups alone (clock to
output of ``xbar_in_*`` and ``xbar_out_*``, setup of ``xbar_link_*``; the cause was not
traced), and no difference between model and block by more than 0.01 ps.

.. list-table::
   :header-rows: 1

   * - port group
     - check
     - ports
     - SS model
     - SS block
     - SS difference
     - FF model
     - FF block
     - FF difference
   * - ``xbar_in_*``
     - setup
     - 322
     - 126.0
     - 126.0
     - +0.03
     - 34.1
     - 34.1
     - +0.02
   * -  
     - hold
     - 322
     - 247.6
     - 247.6
     - -0.01
     - 151.6
     - 151.6
     - +0.01
   * -  
     - clock to output, latest
     - 2
     - 643.1
     - 642.4
     - +0.71
     - 334.8
     - 334.4
     - +0.38
   * -  
     - clock to output, earliest
     - 2
     - 480.4
     - 480.5
     - -0.25
     - 263.3
     - 263.4
     - -0.17
   * - ``xbar_out_*``
     - setup
     - 2
     - 8.4
     - 8.4
     - -0.00
     - -32.1
     - -32.1
     - -0.00
   * -  
     - hold
     - 2
     - 215.9
     - 215.9
     - +0.00
     - 140.2
     - 140.2
     - -0.00
   * -  
     - clock to output, latest
     - 322
     - 692.5
     - 691.7
     - +0.91
     - 382.5
     - 382.2
     - +0.49
   * -  
     - clock to output, earliest
     - 322
     - 378.5
     - 378.5
     - -0.42
     - 215.4
     - 215.4
     - -0.26
   * - ``xbar_link_*``
     - setup
     - 1
     - 33.0
     - 33.0
     - -0.00
     - -3.9
     - -3.9
     - -0.00
   * -  
     - hold
     - 1
     - 198.9
     - 198.9
     - +0.00
     - 124.4
     - 124.4
     - +0.00
   * -  
     - clock to output, latest
     - 1
     - 710.7
     - 709.8
     - +0.91
     - 366.9
     - 366.6
     - +0.32
   * -  
     - clock to output, earliest
     - 1
     - 598.5
     - 598.9
     - -0.41
     - 318.7
     - 318.9
     - -0.21
   * - ``mem_*``
     - setup
     - 266
     - 209.0
     - 209.0
     - -0.01
     - 95.1
     - 95.1
     - -0.01
   * -  
     - hold
     - 266
     - 226.1
     - 226.1
     - -0.01
     - 150.1
     - 150.1
     - +0.01
   * -  
     - clock to output, latest
     - 354
     - 730.5
     - 729.9
     - +0.91
     - 385.9
     - 385.6
     - +0.55
   * -  
     - clock to output, earliest
     - 354
     - 388.6
     - 388.6
     - -0.38
     - 225.3
     - 225.5
     - -0.25
   * - ``ring_*``
     - setup
     - 17
     - 45.1
     - 45.1
     - -0.00
     - 15.6
     - 15.6
     - -0.00
   * -  
     - hold
     - 17
     - 12.1
     - 12.1
     - -0.00
     - 17.6
     - 17.6
     - +0.00
   * -  
     - clock to output, latest
     - 17
     - 242.4
     - 242.2
     - +0.24
     - 121.1
     - 121.0
     - +0.19
   * -  
     - clock to output, earliest
     - 17
     - 189.0
     - 189.0
     - -0.06
     - 97.7
     - 97.7
     - -0.02
   * - ``scan_*``
     - setup
     - 16
     - 41.0
     - 40.9
     - +0.01
     - 11.9
     - 11.9
     - -0.01
   * -  
     - hold
     - 16
     - 238.2
     - 238.2
     - -0.00
     - 147.6
     - 147.6
     - +0.00
   * -  
     - clock to output, latest
     - 16
     - 607.1
     - 606.5
     - +0.91
     - 348.0
     - 347.6
     - +0.52
   * -  
     - clock to output, earliest
     - 16
     - 184.6
     - 184.6
     - -0.37
     - 95.4
     - 95.4
     - -0.27
   * - ``resets``
     - setup
     - 2
     - 5.1
     - 5.1
     - +0.00
     - -4.4
     - -4.4
     - +0.00

``xbar_link_*`` holds the two link ports of the crossbar, and ``ring_*`` the ring's data
and valid pins. The ring's reset is counted under resets. The clock pins carry only the
tree's arcs and are not compared.

``make check-views-fault`` shows the check failing. It copies the SS model with the hold
arc of ``xbar_in_flit[0]`` made 25 ps shorter and passes only when the check fails on
that pin (run r14's database)::

    FAIL xbar_in_flit[0]: hold 186.72 ps in the model, 211.72 ps in the block
    1338 ports of the block, 1338 of the model, 1 beyond 2.0 ps or unmatched

Placement on the hub
--------------------

- Outline: 264.978 x 189.270 um (die), frozen with the RTL; the core sits 1.08 um
  inside it on every side.
- The crossbar ports sit on the west edge in the crossbar's bit order, each bus in
  ascending bit order from south to north: inbound on the lower half, outbound on the
  upper half. The crossbar sits mid-die, so the block is placed with its west edge
  towards it.
- The memory port sits on the east edge, where the memory controller abuts.
- Clocks, resets, ring and scan pins sit on the north edge.
- The block keeps out of a 26 x 26 um square (a 22 x 22 um process and thermal
  monitor with a 2 um halo) centred a third of the width in from the west edge, at
  mid-height: x 75.326 to 101.326 um, y 81.635 to 107.635 um. It holds no cells and
  no M1 to M7 routing. The hub places its monitor there; the block's M8 and M9 straps
  cross it.
- Signals use M1 to M7 only, and every pin is on M4 or below M7. M8 and M9 carry power
  alone, so the hub may route over the block only above M9.

Power
-----

The block has one supply pair, ``VDD`` and ``VSS``, with pins on its M9 straps (1.8 um
wide, pairs at a 5.6 um pitch, running north to south), so that every 16 um bump pad
covers straps of its own net wherever the grid lands. The hub's bump pads are on a
50 um grid, alternating ``VDD`` and ``VSS`` along each row and each column, and each
pad feeds the M9 straps of its net that it covers. The sign-off configuration lists
those points as the supply sources, for a ``VDD`` pad centred at (42.08, 19.23) um
from the block's lower-left corner. The IR analysis covered every landing of that grid over one period of the
checkerboard (x offsets 0 to 87.5 um and y offsets 0 to 37.5 um from that origin, in
12.5 um steps, 32 landings), since a shift of one pitch swaps the nets and the two
nets' straps are not mirror images. On release 1.1's layout (run r14, whose record holds
the table) every landing holds 3% on both rails: 1.87% at the origin above, 1.73% at the
best landing and 2.27% at the worst, offset (87.5, 12.5) um, each at the context-store
banks of the south band. The ECOs of releases 1.2 and 1.3 change no supply shape and move the
power by under 1 uW; at the origin the drop of 1.3 is 1.586% on VDD and 1.874% on VSS, as
1.1's (run r24).

On the 1 GHz grade (run r27 and ``make ir-landings`` on the same database) the drop at the
origin above is 1.76% on VDD and 2.08% on VSS. Over the 32 landings the worst rail lies between
1.91% (offset (62.5, 37.5) um) and 2.51% (offset (87.5, 12.5) um), again at the context-store
banks; run r28's record holds the table.

The block is one level, so its static IR limit of 3% per rail is its own. A hub that
adds its own drop to the block's must share the 3% between its levels.

Power at the testbench's workload, typical corner: 104.1 mW on the 1 GHz grade (run r27), of
which the SRAMs take 94.6 mW, and on release 1.3 (run r24's sign-off, the same as 1.1's in r14
and 1.2's in r19) 94.1 mW, of
which the 22 SRAMs take 85.5 mW at their Liberty power (2.55 mW for each 256 x 128,
4.97 mW for each 64 x 64 and 4.98 mW for each 128 x 64 register file; estimates).

Clocks and port budgets
-----------------------

.. list-table::
   :header-rows: 1

   * - clock
     - port
     - ``func``
     - ``shift``
   * - core
     - ``clk``
     - 1.000 ns (1 GHz grade); 1.111 ns (900 MHz, releases 1.1 to 1.3)
     - 10 ns
   * - ring
     - ``ring_clk``
     - 10 ns, asynchronous to ``clk``
     - 10 ns

.. list-table::
   :header-rows: 1

   * - ports
     - clock
     - input and output delay, ``func``
     - ``shift``
   * - ``xbar_*``
     - ``clk``
     - 500 ps (900 MHz: 555 ps)
     - as ``func``
   * - ``mem_*``
     - ``clk``
     - 400 ps (900 MHz: 445 ps)
     - as ``func``
   * - ``ring_in_*``, ``ring_out_*``
     - ``ring_clk``
     - 4 ns
     - 4 ns
   * - ``scan_in*``, ``scan_out*``
     - ``clk`` (chain 15: ``ring_clk``)
     - 500 ps (900 MHz: 555 ps)
     - 4 ns

Setup uncertainty is 35 ps and hold 8 ps on both clocks, with 5% OCV. Delays count
from the mean arrival of the clock at the port registers, so the hub sees the tree's
insertion delay in the timing models. In ``shift`` the SDC holds ``scan_en`` and
``test_mode`` at 1 and keeps the functional port budgets. ``rst_n`` and
``ring_rst_n`` are bounded by one period of their clock from the pin, without hold.

Resets and links
----------------

The core and the ring are reset apart, and a reset of one domain leaves the other
running. ``rst_n`` and ``ring_rst_n`` are asserted asynchronously and pass two-flop
synchronizers; hold each for at least four cycles of its clock.

- A core reset alone drops both links, clears every context and lock, and writes
  every directory set invalid (256 cycles). The ring node keeps forwarding. Until the core
  is out of reset, a read of a readable core register or a write to a writable one is
  answered *not ready* within a ring register's three to five edges; other accesses answer
  status 2.
- A ring reset alone abandons a ring access under way (its core side completes) and
  never changes a core register. The core keeps serving requests.

After every core reset the hub's control software must:

1. load the microcode over the ring and set ``CONTROL.enable``;
2. have the crossbar and the memory controller discard all traffic of the earlier
   session for this slice (the crossbar also makes every node drop its copies of the
   slice's lines), then raise ``xbar_link_clear`` and ``mem_link_clear``.

The links rise only once both have happened and the directory is written. The engine
then returns four credits on each inbound channel, one a cycle.

Ring
----

The register ring runs on ``ring_clk`` at 100 MHz through the block's ring node; the
node forwards what is not for it, with the latency that the interface document gives.
Core registers are reached through a four-phase handshake with two-flop synchronizers
on each side. The microcode store (1,024 instructions) is written over the ring after
every core reset.

Workaround for releases 1.1 and 1.2
-----------------------------------

Releases 1.1 and 1.2 carry a fault in the outbound port that microcode can avoid. A multicast
SEND whose mask is empty is accepted at once, and the port still writes its header into the
request slot under the write pointer. While another handler's multicast is under way, that
slot holds the active multicast's header, so the remaining INVs of that multicast leave with
the other handler's line and context, and with a full request queue the same write replaces
the head recall. Handlers then hang with their lines locked, an INV can reach a node in M, and
a handler can grant M while a sharer still holds S (run r21). Release 1.3 corrects the port
(ECO 2: a multicast with an empty mask writes no request slot). On 1.1 and 1.2 the hub loads
a different microcode image instead.

The shipped handlers issue an empty multicast in one place: a GETX that hits in S while the
requester is the only sharer, which multicasts INV to the sharers but the requester and waits
for the count and memory. The workaround image tests that mask first. When it is empty, the
handler reads memory, writes the directory and waits for memory alone, with no SEND.
Otherwise it multicasts exactly as before. The eviction of an S victim also multicasts, but
to the victim's full sharer set, requester included, and that set is never empty, because
every directory write of state S names the requester. So no handler of the image issues a
multicast with an empty mask.

What the hub loads
~~~~~~~~~~~~~~~~~~

- ``ucode/workaround.hex`` in place of ``ucode/handlers.hex``, over the ring after every core
  reset and before ``CONTROL.enable``, as in Resets and links above. ``make
  ucode-workaround`` rebuilds it from ``ucode/workaround.uc``.
- The same image for any rewrite while the engine runs. Writing the shipped handlers again
  brings the fault back.
- The image has 304 words (152 pairs), against 288 (144 pairs) for the shipped handlers.
  The multicast and DATA_X of the GETX hit in S keep their addresses (0x072 and 0x073), so a
  patch written for the shipped GETX path fits this image too.

Release 1.3 runs either image correctly, so the hub can keep the workaround image on all
three releases at the cost below, or load the shipped handlers on 1.3.

Cost
~~~~

Only the GETX hit in S changes. It runs three more instructions (the mask, a jump out of its
case table and the branch), and its memory read comes three instructions later, still ahead
of the multicast or the wait.

.. list-table::
   :header-rows: 1

   * - item
     - shipped handlers
     - workaround
   * - GETX hit in S with other sharers, instructions from the directory read to DATA_X
     - 5
     - 8
   * - GETX hit in S with the requester alone, the same
     - 5
     - 8
   * - GETX handler, instruction words
     - 22
     - 26, and one more resume table of 16 words
   * - image
     - 288 words, 89 instructions
     - 304 words, 94 instructions
   * - workload, microinstructions per request, seed 1
     - 4.193
     - 4.612
   * - workload, microinstructions per request, mean of seeds 1 to 8
     - 4.19
     - 4.59
   * - workload, requests per 1,000 cycles, seed 1
     - 177.70
     - 174.13
   * - workload, requests per 1,000 cycles, mean of seeds 1 to 8
     - 177.8
     - 175.4

The workload figures come from the testbench's run ``workload`` on release 1.2's RTL at
1.111 ns. The workload is held by its 48 contexts and the 240-cycle replies, not by the
pipeline, so the 9% longer average handler costs 1.4% of its throughput. A load that the
pipeline limits would lose up to the full 9%. The latency checks of the testbench see no
change: the sole sharer's DATA_X leaves 13 cycles after its
memory read up to a read latency of 4 with either image, and every multicast of the run
``acks`` starts within its bound.

What it does not cover
~~~~~~~~~~~~~~~~~~~~~~

- Any other image. The port still accepts an empty multicast and writes the slot, so
  microcode for 1.1 and 1.2 must never issue a multicast whose mask can be empty. A handler
  that cannot rule it out tests the mask first, as this image does.
- The testbench's own images (``wake.hex``, ``pipeline.hex`` and the others) send no
  multicast and are unchanged.

Verification
~~~~~~~~~~~~

We ran the seed regression (``make regress LEVEL=home_engine_eco1``, with ``UCODE`` naming
the image) on release 1.2's RTL with each image. It takes every bench run at core periods
from 0.9 to 1.6 ns over seeds 1 to 8, random seeds up to 64 at 1.111 ns and four other ring
clocks over seeds 1 to 4, 1,112 runs in all.

.. list-table::
   :header-rows: 1

   * - RTL
     - image
     - runs
     - failed
   * - 1.2
     - shipped handlers
     - 1,112
     - 63, each an INV to a node that is not a sharer (runs ``random``, ``reload``,
       ``reset_ring``, ``reset_core`` and ``ecc``)
   * - 1.2
     - workaround
     - 1,112
     - 0
   * - 1.1
     - shipped handlers
     - 20
     - 8
   * - 1.1
     - workaround
     - 20
     - 0
   * - 1.3
     - either
     - 20 each
     - 0

The 20 runs on 1.1 and 1.3 are the twelve runs at 1.111 ns and the eight that fail on 1.2
with the shipped handlers (random seeds 2, 4, 8 and 10 at 1.111 ns, ``reload`` at 1.0 and
1.05 ns, ``reset_ring`` at 1.2 ns and ``random`` at 1.3 ns). The runs that rewrite or check
handlers pass with the workaround image: ``latency`` writes ``wake.hex`` over it,
``reset_core`` loads it again after a core reset, and ``reload`` writes it over itself and
then jumps from the held multicast at 0x072 to ``invalidate_singly.hex``, whose RECALL_S and
INVs leave at the same cycles as with the shipped handlers. The run ``pipeline`` loads only
its own images, so it never runs the workaround image. We also watched the port with a
monitor that is not part of the testbench. With the shipped handlers it counted 16 empty
multicasts in the run ``acks`` and one in ``workload``, and in each of the eight failing runs
exactly one empty multicast while another was under way, just before the failure. With the
workaround image it counted none in any of these ten runs.

Test
----

Sixteen scan chains, ``scan_in[15:0]`` to ``scan_out[15:0]``, are stitched by location.
Chain 15 holds the ring-clock flops alone; the other fifteen hold the core flops, within
one flop of each other in length. In ``shift`` both clocks run at 100 MHz with
``scan_en`` and ``test_mode`` at 1; ``test_mode`` also hands the reset pins straight to
the logic, and the clock gates open on ``scan_en``. ``make scan-shift`` shifts a pattern
through every chain of the final netlist.

The 1 GHz grade stitches its own chains: chains 0 and 7 hold 839 flops and invert from
``scan_in`` to ``scan_out``, the others of chains 0 to 14 hold 840 and do not, and chain 15
holds the 210 ring flops. Its patterns come from its own netlist.

In release 1.2 the ECO's register ``STATUS.corrected`` sits on chain 5, which grows from 839
to 840 flops. Every hop inverts, so chain 5's polarity at ``scan_out[5]`` is the opposite of
release 1.1's, and the chip's scan patterns must come from the ECO's netlist.

Spare cells
-----------

The block carries spare cells for metal-only changes, spread over its standard-cell area in
72 clusters. They are ordinary cells of the layout and of the netlist views, and the
floorplan notes give their plan and how an ECO uses them.

.. list-table::
   :header-rows: 1

   * - item
     - value
   * - cells
     - 1,152 RVT cells, 16 in each of 72 clusters
   * - instance names
     - ``spare_NN_<cell>``, NN from 00 to 71, such as ``spare_07_nand2_1`` or
       ``spare_07_sdfh``
   * - tie nets
     - ``spare_NN_tie_lo``, one for each cluster
   * - area
     - 129.1 um2, 1.4% of the standard-cell area
   * - leakage at SS
     - 1.4 uW
   * - clock load
     - 72 SDFHx1 clock pins on ``clk``, balanced by the block's tree; 62 uW at SS with the
       SDC's activity defaults

Every input of a cluster is held low by the cluster's own TIELOx1, and every output is open,
so the cells add nothing to any path and the placed netlist with them is proved equal to the
RTL. The spare flops are on no scan chain, so the chains hold the design's own flops alone.
The hub needs to do nothing for them.

Release 1.2's ECO takes 13 of them: eleven cells and the flop of ``spare_66``, and the BUFx4
of ``spare_40`` and ``spare_48``. The flop joins chain 5. Release 1.3's ECO 2 takes three more,
the NOR2, a NAND2 and the INVx4 of ``spare_29``, and adds no flop. The other 1,136 stay tied. Each
ECO level's ``reports/eco_cells.rpt`` lists every cell taken up to that level.
