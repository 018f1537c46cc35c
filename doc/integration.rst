Integration notes
=================

The home engine is one flat block, ``home_engine``, placed four times on the hub, one
copy for each address-interleaved home slice. These notes give what the hub needs to
place, connect, power and time it. Ports, flits, flow control and registers are in
the interface document; the block's own plan is in the specification and the
floorplan notes.

Views
-----

``make signoff`` builds every view from the checkout into ``build/home_engine/``:

.. list-table::
   :header-rows: 1

   * - view
     - file
   * - layout
     - ``final.gds``, ``final.def``
   * - abstract
     - ``home_engine.lef``
   * - timing models
     - ``home_engine_ss.lib``, ``home_engine_ff.lib`` (one session a corner)
   * - netlist
     - ``final.v`` (with scan), ``final_power.v`` (with supply pins)
   * - parasitics
     - ``final.spef``
   * - constraints
     - ``constraints/func.sdc``, ``constraints/shift.sdc`` (with
       ``constraints/common.sdc``)

Figures that rest on the SRAM macros are estimates: the macros are abstract views
with a typical timing view alone and no layout beyond their pins and obstructions.

Placement on the hub
--------------------

- The crossbar ports sit on the west edge, inbound on the lower half and outbound on
  the upper half, each bus in ascending bit order. The crossbar sits mid-die, so the
  block is placed with its west edge towards it.
- The memory port sits on the east edge, where the memory controller abuts.
- Clocks, resets, ring and scan pins sit on the north edge.
- The block keeps out of a 26 x 26 um square (a 22 x 22 um process and thermal
  monitor with a 2 um halo) centred a third of the width in from the west edge, at
  mid-height. It holds no cells and no M1 to M7 routing. The hub places its monitor
  there; its M8 and M9 straps may cross it.
- Signals use M1 to M7 only. M8 and M9 carry power alone, so the hub may route over
  the block on its own layers above M9 only.

Power
-----

The block has one supply pair, ``VDD`` and ``VSS``, with pins on its M9 straps (1.8 um
wide, pairs at a 5.6 um pitch, running north to south, so that every pad covers straps
of its net wherever the grid lands). The hub's 16 um bump pads are
on a 50 um grid, alternating ``VDD`` and ``VSS`` along each row and each column, with
a ``VDD`` pad centred at (42.08, 19.23) um from the block's lower-left corner, and
each pad feeds the M9 strap of its net that it covers. The sign-off configuration
lists those points as the supply sources, so the IR figure rests on the pads that
actually land on the block, not on every strap.

The block is one level, so its static IR limit of 3% per rail is its own. A hub that
adds its own drop to the block's must share the 3% between its levels.

Each SRAM is taken as 2 mW when active.

Clocks and resets
-----------------

- ``clk``: 900 MHz. The tree starts at the north pin and is balanced to the
  registers and the SRAM clock pins. Port budgets count from the mean arrival at the
  port registers, so the hub sees the insertion delay of the tree in the timing
  models.
- ``ring_clk``: 100 MHz, asynchronous to ``clk``.
- ``rst_n`` and ``ring_rst_n`` are asserted asynchronously and pass two-flop
  synchronizers; hold each for at least four cycles of its clock.

Link bring-up
-------------

After every core reset the hub's control software must:

1. load the microcode over the ring and set ``CONTROL.enable``;
2. have the crossbar and the memory controller discard all traffic of the earlier
   session for this slice (the crossbar also makes every node drop its copies of
   the slice's lines), then raise ``xbar_link_clear`` and ``mem_link_clear``.

The links rise only once both have happened and the directory has been written.

Test
----

Sixteen scan chains, ``scan_in[15:0]`` to ``scan_out[15:0]``, are stitched by location.
Chain 15 holds the ring-clock flops alone. In shift mode both clocks run at 100 MHz
with ``scan_en`` and ``test_mode`` at 1; ``test_mode`` also hands the reset pins
straight to the logic.
