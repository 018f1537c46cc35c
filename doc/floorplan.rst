Floorplan and clock plan
========================

The home engine is placed flat in one rectangle, 1.4 times as wide as it is high. Ten
256 x 128 SRAMs form a north row across the top edge, the twelve small register files sit
on the bottom edge, and the logic fills the band between them. The crossbar enters on the
west edge, the memory controller abuts the east edge, and the clocks, resets, ring and scan
pins arrive on the north edge above the thermal monitor. The scripts in ``flow/`` compute
every figure below from the netlist and the frozen outline.

Figures in this note are those of the first full synthesis (44,780 cells, 12,027 flops).
Timing and power that involve the SRAMs rest on the abstract fakeram views and are
estimates.

Outline
-------

The outline was sized at 52% utilization, standard cells after the scan swap plus the
macros over the core, on the netlist of the RTL freeze at 59def37, and is frozen since.
``flow/floorplan.tcl`` holds the die and core as numbers and only reports the
utilization that a new netlist gives.

- Cells after the scan swap: 8,515 um2. Macros: 10 x 16.72 x 84 + 8 x 8.36 x 28 +
  4 x 8.36 x 33.6 = 17,041 um2.
- Core needed: (8,515 + 17,041) / 0.52 = 49,146 um2.
- The core sits 1.08 um (four rows) inside the die on every side. Solving
  (1.4 h - 2.16) (h - 2.16) = 49,146 and rounding the core to 693 whole rows of
  0.27 um and the die width to whole sites of 0.054 um gives a die of 264.978 x
  189.270 um and a core of 262.818 x 187.110 um (49,176 um2, 52.0%).

Placement, the tree and repair add about two points: 54.2% after routing in r6. The
netlist of release 1.1 (47,819 cells at synthesis, with the spare cells) gives 52.0% at the
floorplan and 54.0% routed (run r14).

Monitor keep-out
----------------

The monitor (22 x 22 um plus a 2 um halo) is centred at a third of the die width and half
its height: (88.326, 94.635). The keep-out is the 26 x 26 um square x 75.326 to 101.326,
y 81.635 to 107.635. It holds a hard placement blockage and a routing obstruction on each
of M1 to M7. The rows under it are split, so no rail, tap or filler enters it, and the
M5 to M7 straps stop at its edges. M8 and M9 cross it.

Macro placement
---------------

Macros are found by master name, and the 256 x 128 SRAMs are told apart by instance name
(``directory`` or not). They come in facing pairs: the left macro is mirrored (MY) and the right one
is not (R0), so both pin edges look into one 5 um channel. The script places each macro
from the keep-out or from the previous macro, never at a typed coordinate.

These grid rules apply to every macro:

- The bottom edge is a multiple of 48 nm, so the M4 pins lie on M4 tracks.
- An M5 track runs 4 nm outside each pin edge, and a 0.25 um strip of M5 just inside the
  edge is obstructed, so every pin is reached from its channel. Where a track crossed a
  pin, or ran just inside the edge, the router dropped its via there, and the via's M4
  enclosure broke spacing to the macro's own supply pins, which end 48 nm inside the edge
  (466 router markers in one line-buffer channel).
- Back-to-back pairs cannot then abut, so they stand 72 to 120 nm apart: 72 nm is the M4
  spacing between wide shapes, which the macros' obstructions are.

.. list-table::
   :header-rows: 1

   * - group
     - macros
     - x (um)
     - y (um)
   * - microcode
     - 2 x 256 x 128, one pair
     - 36.040 to 74.480
     - 102.528 to 186.528
   * - directory
     - 8 x 256 x 128, four pairs, ways in order
     - 100.648 to 254.720
     - 102.528 to 186.528
   * - context store
     - 8 x 64 x 64, four pairs
     - 88.032 to 175.128
     - 1.104 to 29.104
   * - line buffers
     - 4 x 128 x 64, two pairs
     - 175.200 to 218.712
     - 1.104 to 34.704

The north row ends 90 nm west of the keep-out and starts again 78 nm east of it. Four
directory pairs need 4 x (2 x 16.72 + 5) = 153.8 um plus the gaps between pairs, so the
row fits whenever W - 1.08 - (W/3 + 13) is at least 154.3 um, that is for any die wider
than 252.6 um. At this outline 6.9 um are left at the east end. The floorplan script stops with
an error rather than let the row reach the keep-out or the core edge.

All eight context-store banks sit in the south band, the header bank included. The header
bank is read with the register banks in the same stage, so it stays with them beside the
execute logic rather than above the monitor.

Channels and halos
------------------

Rows are cut 2.5 um from the sides and 1.08 um from the top and bottom of every macro, so
the 5 um channels hold no cells and the macros keep a clear edge for pin access. A
directory channel takes 534 pins, 267 from each side, at about 0.3 um along the edge. They
leave the channel on M4, rise to M5 and cross the macros on M5 to M7, which the macros do
not obstruct. The row pieces left beside the macros end in tap cells, so every cell is
within the tap distance.

Pins
----

Each bus is placed in ascending bit order, south to north on the side edges and west to
east on the north edge, in the order the ports are declared. The memory port stays below
the north row, whose macros would leave its pins a lane of 7 um.

.. list-table::
   :header-rows: 1

   * - edge
     - ports
     - pins
     - span (um)
     - pitch (um)
     - layer
   * - west, lower half
     - ``xbar_in_*``, ``xbar_link_up``, ``xbar_link_clear``
     - 326
     - 1.08 to 93.83
     - 0.285
     - M4
   * - west, upper half
     - ``xbar_out_*``
     - 324
     - 93.83 to 186.57
     - 0.286
     - M4
   * - east
     - ``mem_*``
     - 620
     - 1.08 to 102.53
     - 0.163
     - M4
   * - north
     - clocks, resets, ``scan_en``, ``test_mode``, ``scan_in``, ``scan_out``,
       ``ring_in_*``, ``ring_out_*``
     - 72
     - 75.33 to 101.33
     - 0.361
     - M5

The densest edge, the memory port, leaves 3.4 M4 tracks for every pin.

Power grid
----------

.. list-table::
   :header-rows: 1

   * - layer
     - direction
     - width (um)
     - pitch (um)
     - use
   * - M1, M2
     - horizontal
     - 0.018
     - 0.54
     - rails on the row edges
   * - M5
     - vertical
     - 0.12
     - 5.4
     - core straps, cut at the keep-out
   * - M5
     - vertical
     - 0.12
     - 2.88
     - over each 256 x 128 SRAM, on its M4 supply pins
   * - M5
     - vertical
     - 0.12
     - 1.44
     - five pairs over each register file, on its M4 supply pins
   * - M6
     - horizontal
     - 0.288
     - 5.4
     - core straps, cut at the keep-out
   * - M6
     - horizontal
     - 0.288
     - 2.7
     - over each register file, joined across the gaps of the south band
   * - M7
     - vertical
     - 0.288
     - 10.8
     - core straps, cut at the keep-out
   * - M7
     - vertical
     - 0.288
     - 1.44
     - over each M5 pair of a register file
   * - M8
     - horizontal
     - 1.8
     - 5.6
     - mesh, power only, to the die edge
   * - M9
     - vertical
     - 1.8
     - 5.6
     - straps that carry the block's VDD and VSS pins

Each pitch holds one VDD and one VSS strap. Vias between M6, M7 and M8 are cut at an 80 nm
pitch and those between M8 and M9 at 114 nm, which keeps the deck's via spacing (45 nm for
V6 and V7, 57 nm for V8). In the core the straps take 6% of the M5 tracks, 12% of M6 and 8%
of M7. Over the register files they take about 20% of M5, 26% of M6 and 42% of M7, where the
routed design uses 17%, 28% and 9%. The M6 joins of the south band take a quarter of the M6
tracks in its six pin channels, which had no straps before.

M8 and M9 carry no signals, so we make them as dense as the deck allows: 1.8 um straps (at
most 2 um) 1 um apart, the least spacing of wide metal. The hub's 16 um bump pads are on a
50 um grid, and each feeds only the M9 straps of its own net that it covers. At a 5.6 um
pitch every pad covers two or three of them wherever the grid lands, so all 20 pads over the
block feed it. With pairs at 43.2 um most pads covered none.

The twelve register files of the south band are the heaviest load. Each draws about 10 mA
(5 mW from its Liberty view and the 2 mW taken for every SRAM, at 0.7 V), three times the
current per um of width of a north-row SRAM. With two M5 pairs over each and the M9 straps
up to 21.6 um away, the first sign-off run found 25 mV of drop there: 14 mV along M8 to the
nearest M9 strap and 11 mV in M7, M6 and the vias down to the pins. Each register file now
has a grid of its own, with five M5 pairs centred on the macro, an M7 pair over every M5
pair and M6 at half the core pitch, so that the current drops from M8 to the pins without a
run along M6. Back-to-back macros stand 72 to 120 nm apart, and the 2.5 um halo of one
removed the last strap pair of the other, so their back edges have a halo of 0.2 um. The
register files' M6 straps are joined across the pin channels and the back-to-back gaps, so
that M6 carries current along the band beside M8.

Sign-off computes the static drop at the typical corner (0.7 V), with the workload's power
and the kit's sheet and via resistances, against a limit of 3% per rail. Run r6 added 2 mW to
the Liberty power of every SRAM (137 mW, of which the SRAMs take 129 mW). The limits now take
the Liberty power alone (93 mW, SRAMs 85 mW), which is still above the specification's 2 mW
for each SRAM. The figures of r6:

.. list-table::
   :header-rows: 1

   * - fed at
     - VDD (%)
     - VSS (%)
     - worst point
   * - every M9 pin
     - 0.64
     - 0.60
     - the SRAM clock buffers by the north pins
   * - the hub's bump pads
     - 2.34
     - 2.83
     - the context-store banks

The bump pads are those of the integration notes, with a VDD pad at (42.08, 19.23) um. The
drop left is mostly the spread through M8 and M9 from pads up to 50 um away, about 17 mV to
the middle of the context store.

The hub may land its grid anywhere, so we moved it over a whole period of the pattern, 100
um in x and 50 um in y in steps of 12.5 um (a shift of one pitch swaps VDD and VSS). Every
peak is on the register files of the south band. The worst landing puts a row of pads just
above the band, with the next row off the die, so that the middle of the band lies under a
pad of one net and 50 um from the nearest pads of the other. With r6's grid it reads 3.33%
at r6's power and 2.39% at the sign-off power of release 1.0. With the M6 straps joined
along the band it read 3.17% and 2.27%, estimates from the grid rebuilt on r6's routed
database. Measured on release 1.1's layout at all 32 landings (run r14), the drop is 1.73%
to 2.27%, the worst at that same landing, offset (87.5, 12.5) um, on VSS.

Clock plan
----------

``clk`` enters on the north edge above the monitor and feeds about 12,000 flops, 22 SRAMs
and the clock gates of the pipeline, lock table, line-buffer path and context state.
``ring_clk`` feeds the 210 flops of the ring node and of the ring side of the handshake.

- Both trees are built from LVT buffers (BUFx4, BUFx8 and BUFx12, with a BUFx16f at the
  root), routed on M4 to M7 and estimated with M5's resistance. Skew is bounded at 40 ps,
  so the builder spends none of it on timing.
- The SRAM clock pins are taken off the clock before the tree is built, since the tree
  builder would otherwise give the macros a tree of their own. Afterwards each SRAM gets a
  BUFx16f driver in the row nearest its clock pin, which lies at the top corner of the macro,
  84 um from the nearest row in the north row. The driver is fed by a BUFx12 beside a tree
  buffer, on that buffer's input net, and SRAMs that meet at one tree buffer share it. The
  feed starts beside the leaf buffer nearest the pin and climbs the tree, three levels at
  most, until the SRAM pin is no later than the registers' mean arrival at FF. A climb that
  leaves the pin further from the mean than the level below is taken back: at 1 GHz one
  line-buffer lane went from +0.8 to -48.9 ps, and the spread of all sink arrivals broke the
  tenth of the period (100 ps). With ten SRAMs a level lower it is 93.0 ps (run r26).
- From release 2.1 each SRAM clock pin has its own clock gate (Power plan of release 2.1). The
  gates' clock pins, not the macros', leave the clock before the tree; each gate is placed with
  the pin's BUFx16f driver in the row nearest the pin and drives it, and the feed climbs as
  above to the gate's clock pin, aiming the macro pin at the mean. The read and write gates of a
  register file start from one leaf and climb together, judged by the later pin, so both pins
  see one edge. The 34 pins end between -11.6 and +5.7 ps of the mean at FF, and the spread of all
  sinks is 64.5 ps (run r31). Hold repair may take the kit's delay cells (HB1xp67 to HB4xp67),
  which left 1,140 hold buffers against 2,267 in 2.0.
- The placement estimate gives a driver's wire over a north-row macro twice the delay that
  it has once routed (64 against 30 ps at FF on directory way 0), so half of that wire's
  estimate is taken off before the comparison. Aimed at the estimate alone, the north row
  came 40 ps early at FF and 90 ps at SS, and the spread of all sink arrivals broke its
  111 ps bound.
- The clock gate of the memory port's read-return register (``fill_data_q``, its tag and
  beat) hangs one level above where the builder put it, so that these registers are clocked
  about 32 ps (SS) ahead of the mean, within the port skew limit of 55.5 ps. The flow does
  this for every gate whose registers all take inputs, unless they load another register
  with less than 40 ps of hold slack at FF. The crossbar's input register stays, because it
  loads the FIFO entries straight.
- The SDC is read again once the tree is built, so the port budgets count from the mean
  arrival at the registers. Setup is then repaired with SLVT allowed, and hold at both
  corners with a 5 ps margin and without SLVT.

.. list-table::
   :header-rows: 1

   * - clock
     - insertion, all sinks (ps)
     - skew (ps)
     - largest slew at a sink (ps)
   * - ``clk``
     - 244 to 336 (12,703 sinks)
     - 48 at the registers (sign-off), 92 with the SRAM pins
     - 38
   * - ``ring_clk``
     - 94 to 96 (210 sinks)
     - 2
     - under 38

These are the figures of run r14 at SS. The routed SRAM clock pins arrive from 244 to 312 ps
at SS against a register mean of 292 ps: line-buffer lanes 0 and 1 earliest, context-store
banks 0 to 3 latest. At FF they arrive from 150 to 193 ps against a mean of 179 ps.

SRAM clock arrival
~~~~~~~~~~~~~~~~~~

The late SRAM clocks of release 1.0 were not intended. Its flow hung each SRAM's buffer
beside the leaf buffer of a nearby flop, so that the SRAM would be clocked like its
neighbours, but that buffer stood up to 195 um from the clock pin. On the routed database
of run r9 the SRAM pins arrived 13 to 88 ps after the registers' mean of 284.8 ps at SS, and
directory way 7 came last at 372.7 ps. The placement estimate, from which the hold repair
after the tree worked, put way 7 at 451 ps.

A late SRAM clock gives its input paths (address, write data) the lateness as setup slack
and takes it from the read paths. The inputs did not need it, while their hold check (the
macro's 50 ps plus the lateness) cost 1,657 hold buffers in r9, 553 of them on the
directory ways and up to 13 in series on one write-data path. The figures for way 7,
routed, are below. The read path runs from the way through the SEC-DED check to the
write-back registers (``wb_word``, ``wb_bank``), the write path ends at the way's address and
write-data pins, and the rows marked computed move the clock pin and keep everything else.

.. list-table::
   :header-rows: 1

   * - way 7
     - clock pin, SS / FF (ps)
     - read setup, SS (ps)
     - write setup, SS (ps)
     - input hold, FF (ps)
   * - r9, as routed
     - 372.7 / 250.0
     - +93.8
     - +110.8
     - +17.7
   * - r9, pin at the mean (computed)
     - 284.8 / 176.8
     - +181.7
     - +22.9
     - +90.9
   * - first layout of this plan, as routed
     - 225.9 / 160.5
     - +40.0
     - +63.7
     - +91.5
   * - first layout of this plan, r9's lateness (computed)
     - 366.8 / 244.6
     - -100.9
     - +204.6
     - +7.4
   * - r14, as routed
     - 265.2 / 178.1
     - +68.9
     - +80.6
     - +116.2

The write slack of r9 includes the hold buffers that the late clock put on the write path,
and a path that meets its margin is not sized further, so read slacks differ between the two
layouts by more than the clock. Within one layout the trade is exact: each picosecond of
lateness moves one from the read path to the write path. This plan's read path, as sized,
would fail by 101 ps with r9's lateness. The fetch banks bound how early the SRAMs may come: in run r14 the scheduler's round-robin
state into their address is the worst setup path of the block, +57.0 ps at sign-off, with
their clock 22 ps ahead of the register mean at SS.

Hold
~~~~

Hold repair adds buffers of three main kinds, counted on the final database by ``make
hold-buffers``: a buffer on a wire that runs through buffers alone from a register's output to
scan inputs is a scan hop, and every other one is classed by the worst hold path through it at
FF. Release 1.0 is run r9; release 1.1 is run r14, with the SRAM drivers at their pins and the
scan bands stitched by clock net (next section).

.. list-table::
   :header-rows: 1

   * - kind
     - r9
     - r14
   * - scan hop, QN straight to the next flop's SI
     - 1,528
     - 404
   * - register to an SRAM input
     - 1,657
     - 527
   * - input pin to its register or to an SI pin
     - 677
     - 331
   * - register to register
     - 3
     - 4
   * - total (BUFx2, BUFx4)
     - 3,865 (2,868, 972)
     - 1,266 (935, 331)

A scan hop has no logic, and two neighbouring flops on different gated branches share the
tree only near its root, so the 5% derates leave 10 to 15 ps between their early and late
arrivals at FF. Against a clock-to-output of about 40 ps, the 8 ps uncertainty, the SI hold
time and the 5 ps margin, most such hops fall a few picoseconds short, and one buffer each
mends them. An input's hold counts from the reference register's early arrival with no
common path to credit, so an input register needs about 40 ps at FF against some 20 ps of
port buffer and wire.

By the register or pin that the buffers protect, the groups named in the 1.0 review went
as follows, scan hops into them included: ``fill_data_q`` 608 to 269, the response FIFO
entries 384 to 23, ``in_flit_q`` 165 to 33, ``first_data_q`` 139 to 11, the lock-table
addresses 119 to 17, the outbound header slots 112 to 57, ``wdata_q`` 122 to 4 and the
request FIFO 107 to 2. The largest group left is the microcode write data into the two fetch
banks (470 buffers), where the macros' 50 ps hold time meets write-data registers a few
cells away. Those paths carry over 600 ps of setup slack, so a later clock leaf for the
write-data registers would take most of these buffers off. That change is untried. On the 1
GHz grade the fetch banks hang a level lower and the repair on extracted wires keeps 15 ps of
margin, so fetch bank 1's write data takes 631 buffers and ``fill_data_q`` 619, of 2,267 in
all (run r27).

Scan chains
-----------

The flops are swapped for their scan twins (DFFHQNx1 to x3 to SDFHx1 to x3) after the
netlist is read, and stitched by location after global placement. The 210 ring-clock flops
form chain 15 alone. The 12,597 core flops are cut into 15 vertical stripes of equal count
(839 or 840 flops), and each chain runs down one half of its stripe and up the other, so
both ends lie near the scan pins. Each half is walked in bands 10 um high, and the direction
alternates from band to band. Within a band the flops of one clock net, as placement sees it
(a gate output or ``clk``), are stitched as one run, and the runs follow their mean x. Two
neighbours on different gated branches share the tree only near its root, and the derates on
the rest leave most such hops short of hold. About one hop in ten joins two clock nets,
against more than half with a plain sort by height. A chain that would end on a
synchronizer's first stage starts with it instead.

Spare cells
-----------

Metal-only changes after tape-out draw on clusters of spare cells, which the floorplan places
and fixes before global placement (``flow/spares.tcl``). There are 72 clusters of 16 RVT
cells each, 1,152 cells in all:

.. list-table::
   :header-rows: 1

   * - cell
     - per cluster
     - name in the cluster
     - use
   * - INVx2
     - 2
     - ``invx2_0``, ``invx2_1``
     - inversion, and the select inverter of a mux
   * - INVx4, BUFx2, BUFx4
     - 1 each
     - ``invx4``, ``bufx2``, ``bufx4``
     - buffering, and drive for a longer new wire
   * - NAND2x1, NOR2x1
     - 2 each
     - ``nand2_0``, ``nand2_1``, ``nor2_0``, ``nor2_1``
     - gating and decode terms
   * - AOI21x1, OAI21x1, AOI22x1, OAI22x1
     - 1 each
     - ``aoi21``, ``oai21``, ``aoi22``, ``oai22``
     - complex terms
   * - AO22x1
     - 1
     - ``ao22``
     - a 2:1 mux, with one INVx2 on its select
   * - SDFHx1
     - 1
     - ``sdfh``
     - a register, the scan flop that the design uses
   * - TIELOx1
     - 1
     - ``tielo``
     - holds every input of the cluster low

Each instance is named ``spare_NN_<cell>``, with NN the cluster number from 00, so that an
ECO finds a cell by name. The tie net of a cluster is ``spare_NN_tie_lo``.

Spacing
~~~~~~~

A hand change may add up to 20 um of new wire from the logic it changes to a spare cell. On
M3 that is 2.5 fF, the input load of two to three x1 gates, and under 1 ps of wire delay at
the kit's resistance, so the nearest cluster costs a hand change little more than a cell
beside the logic would. Every row position must therefore lie within 20 um of a cluster
centre, the middle of the cluster's two rows.

- The core is cut into 10 x 10 tiles of 26.3 x 18.7 um. A tile whose rows cover at least a
  tenth of its area gets one cluster, at the centroid of those rows. 72 tiles qualify, and the
  script stops with an error if the floorplan ever gives another count.
- The tiles left out lie under the macros, or hold a sliver of rows beside them (the west
  2.2 um of the gap above the monitor, for example) that a neighbouring tile's cluster
  reaches.
- A cluster takes two abutting rows, 3.4 um wide, on free sites inside its tile as near the
  centroid as the taps allow. Clusters are numbered tile by tile from the south-west corner,
  west to east and then south to north.

The floorplan check measures the reach on every row, every 2 um and at both row ends, and
prints the centre of each cluster. In the closing run r14 the worst reach was
16.9 um, at (238.0, 57.1) on the east side.

Area and wiring
~~~~~~~~~~~~~~~

A cluster takes 6.64 um of row (1.79 um2), so the 72 clusters take 129.1 um2, 1.4% of the
standard-cell area of the routed block (9,400 um2 in run r14).

- The TIELOx1 of a cluster drives every input of the cluster, the flop's D, SI and SE
  included, so that no input floats and every cell rests in one state. Every output is open.
- The flop's clock pin is on ``clk``. The tree builder balances it with the registers, so
  that a register added by an ECO is clocked like its neighbours.
- The spare flops are on no scan chain. Stitching skips ``spare_*``, and the scan checks
  leave them out of their counts until an ECO takes one. An ECO puts a register that it
  takes on a chain by rewiring the chain at that flop (doc/eco.rst).
- Clusters use free row sites alone, outside every hard blockage, so none enters the
  keep-out or a macro halo.

Protection
~~~~~~~~~~

Every spare cell is placed with a fixed status, so that placement and legalisation leave it
where it is. Every cell but the flop, and every tie net, is dont_touch, so that repair,
resizing and buffering leave them alone. The flop cannot be dont_touch, because the tree
builder must move its clock pin onto a leaf buffer. It sits on no timing path (its data pins
are constant and its output is open), so repair has no reason to change it, and the
floorplan check counts it on the placed and on the final database. Filler insertion fills around the clusters, and the ECO's
filler removal takes only filler cells.

Use in an ECO
~~~~~~~~~~~~~

An ECO finds the cluster nearest the change from the centres that the floorplan check
prints, and takes a cell of the kind it needs by name. It then:

1. clears dont_touch on the cell and on the cluster's tie net,
2. takes the used inputs off the tie net and connects them and the output to the logic,
   leaving the unused inputs tied,
3. sets dont_touch on the tie net again, and routes the changed nets alone, with every
   other net held.

The cells stay where they are, so the change touches metal and vias alone. A used flop keeps
its place on the clock tree. ``flow/eco_corrected.tcl`` makes such a change for release 1.2
(doc/eco.rst): it took 13 cells of three clusters, put its register on chain 5 and routed 26
nets on M1 to M4. ``flow/eco_empty_multicast.tcl`` makes release 1.3's on 1.2's database
(doc/eco2.rst): a NOR2, a NAND2 and an INVx4 of one cluster, seven nets on M1 to M4. The two share the
steps of ``flow/eco_common.tcl`` and ``flow/eco_finish.tcl``.

Checks
------

``scripts/check_floorplan.tcl`` runs on the placed database (``make check-floorplan``) and
on the final one (``make check-final``), and fails on any of these:

- die width over height within 0.5% of 1.4, utilization from 51.5% to 56%,
- an instance or an M1 to M7 shape in the keep-out, or a missing blockage or obstruction over it,
- a macro not R0 or MY, not fixed, or outside the core,
- a pin off its edge or above M7, or signal wire above M7,
- a scan chain that does not run from its ``scan_in`` to its ``scan_out``, mixes clocks,
  or differs from the other core chains by more than one flop, or a scan flop on no chain
  (spare flops left out, but those that an ECO took, which its ``reports/eco_cells.rpt``
  lists),
- a count of spare clusters other than 72, a cluster whose cells differ from the 16 above,
  a spare cell that is not fixed or (but the flop) not dont_touch, a tie net that is not
  dont_touch, an input off its cluster's tie net, an output that drives anything, a spare
  flop whose clock does not come from ``clk`` or that sits on a chain (each but for the cells
  that an ECO took),
- a row position further than 20 um from the nearest cluster centre.

It was seen to fail on a copy of the placed database with one directory way moved into
the keep-out and turned R90 (keep-out and macro checks failed), and on copies with spare
clusters deleted: one cluster failed the count, and four in the south-west corner failed
the count and the reach (33.6 um).

What was run
------------

The first full synthesis was taken through every stage to GDS in 5 minutes on 4 threads.
Slacks are the flow's own, in the functional mode at the slow (setup) and fast (hold)
corners with 5% derates; after routing they come from the flow's extraction.

.. list-table::
   :header-rows: 1

   * - stage
     - setup slack (ps)
     - TNS (ps)
     - hold slack (ps)
     - notes
   * - place
     - +15.8
     - 0
     -
     - ideal clocks, design repair only; utilization 53.1%
   * - cts
     - +6.6
     - 0
     - +5.4
     - 3,690 hold buffers, about 1,500 of them on scan hops; SLVT 4.9% of cells
   * - route
     - +29.4
     - 0
     - +4.3
     - no router marker; 96 more hold buffers; utilization 54.0%

Global routing left 117 gcell edges over the adjusted capacity, all with free tracks, and
detailed routing closed in under a minute. An early sign-off run (constraints and taps)
passed on a placement of the same netlist before the last change to the macro grid rules.
Not run yet: sign-off's timing on extracted parasitics, DRC and LVS on the final layout,
and the shift mode, which the flow does not time apart.
