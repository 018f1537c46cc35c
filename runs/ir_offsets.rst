IR drop against the landing of the bump grid
============================================

The hub's bump pads are 16 um squares on a 50 um grid, VDD and VSS in a checkerboard. The
integration notes put a VDD pad at (42.08, 19.23) um from the block's lower-left corner, and
r6 signed off there at 2.83% on VSS against the limit of 3%. The hub may land the grid
anywhere, so we moved it over a whole period of its pattern on r6's database, found where and
why the drop peaks, and changed the register files' grid in the power grid script.

Landings
--------

A shift of one pitch along either axis swaps the VDD and VSS pads. The two nets' grids are
not mirror images: the VDD straps on M9 sit 2.8 um east of the VSS straps, so a pad may
cover a different number of straps of its own net (two or three) after the swap, and the VDD
and VSS straps on M8 cross the macros at different heights. The swapped landings therefore
need their own runs, and the worst landing of all turned out to be a swapped one. The
pattern repeats after 100 um in x, or 50 um in both x and y, so offsets of 0 to 87.5 um in x
and 0 to 37.5 um in y, in steps of 12.5 um, cover every landing at that step. That makes 32
landings, 10 to 15 pads a net each.

What was run
------------

- ``scripts/feed_points.tcl`` now takes the grid's origin from ``HE_BUMP_ORIGIN`` and its
  output file from ``HE_FEED_POINTS`` (defaults unchanged). It wrote the feed points of all
  32 landings from r6's ``final.odb``, and for each a copy of the sign-off configuration with
  those sources was made in the build folder.
- ``signoff run ... --only ir`` on r6's database at the landings (0, 0), (37.5, 12.5) and
  (87.5, 12.5), and at (87.5, 12.5) on r6's database with the new grid (2.27%) and with one
  of the variants below, wider M5 straps as well (2.23%).
- The other landings: the sign-off command's own IR script (same database, instance power,
  resistances and solver), with only its list of sources changed, run in OpenROAD. At r6's
  origin it gives r6's figure to the microvolt (19.805 mV), and at (0, 0) and (87.5, 12.5),
  old grid and new, the sign-off runs' figures at sign-off power.
- The new grid: ``flow/pdn.tcl`` run again, after the old grid was removed, on a copy of r6's
  routed database, in OpenROAD for the solves and in the router for the sign-off runs. Both
  give the same figure at (87.5, 12.5).

Sign-off takes each SRAM at its Liberty power at the workload (93.2 mW in all, SRAMs 85.3 mW).
Run r6 added 2 mW to every SRAM (137.2 mW, SRAMs 129.3 mW), which the limits no longer do. We
give both. At every landing run both ways, the drop at r6's power is 1.40 times that at
sign-off power on either net.

Drop by landing
---------------

Worst drop in % of 0.7 V, at sign-off power, with r6's grid (before) and the new grid (after).
The offset is that of the grid's origin from (42.08, 19.23) um. Every peak, before and after,
lies on the south band: on register banks 1 to 6 or the header bank of the context store, or
on line buffer 1.

.. list-table::
   :header-rows: 1

   * - x (um)
     - y (um)
     - VDD before
     - VSS before
     - VDD after
     - VSS after
     - peak before (worse net)
   * - 0
     - 0
     - 1.68
     - 2.03
     - 1.58
     - 1.87
     - register 4, VSS
   * - 0
     - 12.5
     - 1.89
     - 2.21
     - 1.81
     - 2.07
     - register 4, VSS
   * - 0
     - 25
     - 2.00
     - 1.37
     - 1.94
     - 1.31
     - register 3, VDD
   * - 0
     - 37.5
     - 1.99
     - 1.42
     - 1.85
     - 1.35
     - register 4, VDD
   * - 12.5
     - 0
     - 1.82
     - 2.00
     - 1.71
     - 1.83
     - register 5, VSS
   * - 12.5
     - 12.5
     - 1.96
     - 2.18
     - 1.87
     - 2.02
     - register 5, VSS
   * - 12.5
     - 25
     - 2.08
     - 1.46
     - 2.02
     - 1.41
     - register 4, VDD
   * - 12.5
     - 37.5
     - 2.10
     - 1.60
     - 1.95
     - 1.50
     - register 5, VDD
   * - 25
     - 0
     - 1.89
     - 2.03
     - 1.80
     - 1.87
     - register 6, VSS
   * - 25
     - 12.5
     - 2.05
     - 2.23
     - 1.96
     - 2.08
     - register 6, VSS
   * - 25
     - 25
     - 1.88
     - 1.76
     - 1.82
     - 1.70
     - register 5, VDD
   * - 25
     - 37.5
     - 1.90
     - 1.90
     - 1.77
     - 1.82
     - register 6, VDD
   * - 37.5
     - 0
     - 1.99
     - 2.10
     - 1.85
     - 1.96
     - header, VSS
   * - 37.5
     - 12.5
     - 2.15
     - 2.31
     - 2.03
     - 2.19
     - header, VSS
   * - 37.5
     - 25
     - 1.79
     - 1.78
     - 1.74
     - 1.73
     - register 6, VDD
   * - 37.5
     - 37.5
     - 1.83
     - 1.99
     - 1.72
     - 1.89
     - register 3, VSS
   * - 50
     - 0
     - 2.01
     - 1.63
     - 1.84
     - 1.55
     - register 4, VDD
   * - 50
     - 12.5
     - 2.16
     - 1.81
     - 2.01
     - 1.74
     - register 4, VDD
   * - 50
     - 25
     - 1.89
     - 1.62
     - 1.85
     - 1.56
     - register 2, VDD
   * - 50
     - 37.5
     - 1.69
     - 1.83
     - 1.61
     - 1.71
     - register 4, VSS
   * - 62.5
     - 0
     - 2.14
     - 1.73
     - 1.96
     - 1.63
     - register 5, VDD
   * - 62.5
     - 12.5
     - 2.30
     - 1.90
     - 2.13
     - 1.81
     - register 5, VDD
   * - 62.5
     - 25
     - 2.02
     - 1.58
     - 1.95
     - 1.52
     - register 3, VDD
   * - 62.5
     - 37.5
     - 1.82
     - 1.81
     - 1.72
     - 1.68
     - register 2, VDD
   * - 75
     - 0
     - 1.95
     - 2.09
     - 1.78
     - 1.99
     - register 2, VSS
   * - 75
     - 12.5
     - 2.11
     - 2.28
     - 1.96
     - 2.20
     - register 3, VSS
   * - 75
     - 25
     - 1.87
     - 1.72
     - 1.82
     - 1.64
     - register 4, VDD
   * - 75
     - 37.5
     - 1.85
     - 1.86
     - 1.77
     - 1.73
     - register 6, VSS
   * - 87.5
     - 0
     - 1.88
     - 2.21
     - 1.74
     - 2.07
     - register 3, VSS
   * - 87.5
     - 12.5
     - 2.05
     - 2.39
     - 1.92
     - 2.27
     - register 3, VSS
   * - 87.5
     - 25
     - 1.88
     - 1.65
     - 1.83
     - 1.58
     - register 5, VDD
   * - 87.5
     - 37.5
     - 1.94
     - 1.88
     - 1.83
     - 1.78
     - register 3, VDD

The same at r6's power:

.. list-table::
   :header-rows: 1

   * - x (um)
     - y (um)
     - VDD before
     - VSS before
     - VDD after
     - VSS after
     - peak before (worse net)
   * - 0
     - 0
     - 2.34
     - 2.83
     - 2.21
     - 2.61
     - register 4, VSS
   * - 0
     - 12.5
     - 2.64
     - 3.09
     - 2.53
     - 2.89
     - register 4, VSS
   * - 0
     - 25
     - 2.80
     - 1.91
     - 2.71
     - 1.84
     - register 3, VDD
   * - 0
     - 37.5
     - 2.78
     - 1.99
     - 2.58
     - 1.89
     - register 4, VDD
   * - 12.5
     - 0
     - 2.54
     - 2.79
     - 2.39
     - 2.56
     - register 5, VSS
   * - 12.5
     - 12.5
     - 2.74
     - 3.04
     - 2.61
     - 2.83
     - register 5, VSS
   * - 12.5
     - 25
     - 2.91
     - 2.04
     - 2.83
     - 1.97
     - register 4, VDD
   * - 12.5
     - 37.5
     - 2.93
     - 2.23
     - 2.73
     - 2.09
     - register 5, VDD
   * - 25
     - 0
     - 2.64
     - 2.83
     - 2.51
     - 2.61
     - register 6, VSS
   * - 25
     - 12.5
     - 2.86
     - 3.11
     - 2.73
     - 2.91
     - register 6, VSS
   * - 25
     - 25
     - 2.63
     - 2.45
     - 2.54
     - 2.37
     - register 5, VDD
   * - 25
     - 37.5
     - 2.66
     - 2.65
     - 2.47
     - 2.53
     - register 6, VDD
   * - 37.5
     - 0
     - 2.77
     - 2.94
     - 2.59
     - 2.74
     - header, VSS
   * - 37.5
     - 12.5
     - 3.01
     - 3.23
     - 2.83
     - 3.06
     - header, VSS
   * - 37.5
     - 25
     - 2.51
     - 2.49
     - 2.44
     - 2.41
     - register 6, VDD
   * - 37.5
     - 37.5
     - 2.55
     - 2.78
     - 2.40
     - 2.64
     - register 3, VSS
   * - 50
     - 0
     - 2.81
     - 2.27
     - 2.57
     - 2.16
     - register 4, VDD
   * - 50
     - 12.5
     - 3.02
     - 2.53
     - 2.80
     - 2.43
     - register 4, VDD
   * - 50
     - 25
     - 2.64
     - 2.27
     - 2.58
     - 2.18
     - register 2, VDD
   * - 50
     - 37.5
     - 2.36
     - 2.56
     - 2.25
     - 2.39
     - register 4, VSS
   * - 62.5
     - 0
     - 2.99
     - 2.42
     - 2.74
     - 2.27
     - register 5, VDD
   * - 62.5
     - 12.5
     - 3.21
     - 2.65
     - 2.98
     - 2.52
     - register 5, VDD
   * - 62.5
     - 25
     - 2.81
     - 2.21
     - 2.73
     - 2.13
     - register 3, VDD
   * - 62.5
     - 37.5
     - 2.54
     - 2.53
     - 2.41
     - 2.35
     - register 2, VDD
   * - 75
     - 0
     - 2.73
     - 2.92
     - 2.49
     - 2.78
     - register 2, VSS
   * - 75
     - 12.5
     - 2.95
     - 3.19
     - 2.73
     - 3.06
     - register 3, VSS
   * - 75
     - 25
     - 2.61
     - 2.40
     - 2.54
     - 2.30
     - register 4, VDD
   * - 75
     - 37.5
     - 2.58
     - 2.59
     - 2.47
     - 2.42
     - register 6, VSS
   * - 87.5
     - 0
     - 2.62
     - 3.08
     - 2.43
     - 2.90
     - register 3, VSS
   * - 87.5
     - 12.5
     - 2.86
     - 3.33
     - 2.69
     - 3.17
     - register 3, VSS
   * - 87.5
     - 25
     - 2.63
     - 2.30
     - 2.56
     - 2.21
     - register 5, VDD
   * - 87.5
     - 37.5
     - 2.70
     - 2.63
     - 2.55
     - 2.48
     - register 3, VDD

From the sign-off runs::

    r6 database, landing (0, 0):
      drop/VSS 2.0263 % (at most 3), 14.2 mV at u_pipeline.u_context_store.g_register[4].u_bank.u_macro
    r6 database, landing (87.5, 12.5):
      drop/VSS 2.3869 % (at most 3), 16.7 mV at u_pipeline.u_context_store.g_register[3].u_bank.u_macro
    new grid, landing (87.5, 12.5):
      drop/VSS 2.2681 % (at most 3), 15.9 mV at u_pipeline.u_context_store.g_register[3].u_bank.u_macro

Cause
-----

The twelve register files of the south band draw 85 mA a net at sign-off power (119 mA at
r6's) from a strip 131 by 34 um along the south edge. No pad row lies south of them. The worst
landings (y offset 12.5) put a row at y = 31.7 um, just above the band, and the next row below
off the die. Along a row the pads of one net are 100 um apart, so the middle of the band
(register 3 to 5, x = 124 to 154 um) lies under a pad of the other net, 50 um from the two
nearest pads of its own net and 67 um from the next row's.

Runs with some resistances set near zero, at landing (0, 12.5) on VSS (register 4, 21.61 mV
at r6's power), split the drop:

.. list-table::
   :header-rows: 1

   * - made ideal
     - drop at register 4 (mV)
   * - nothing
     - 21.61
   * - M8, M9 and V8
     - 2.29
   * - V4 to V7
     - 17.32
   * - V4
     - 20.03
   * - V5
     - 21.33

So nine tenths of the drop is the spread through M8 and M9, and the rest the straps and vias
from M7 down to the M4 pins, where V4 and V5 have two cuts to a crossing. At register 3 in the
worst landing the current leaves the macro's footprint on M8 (6.1 mA) and M9 (7.5 mA). M8 and
M9 are at their densest, and M5 and M7 run north to south, so M6 is the only layer that can
carry current along the band beside M8. But each register file's M6 straps ended inside the
macro, and the halos keep every core strap out of the pin channels and back-to-back gaps.

Fix
---

After pdngen, the register files' M6 straps are joined across the six pin channels and the
five back-to-back gaps of the band, 127 joins a net, so that the M6 straps run unbroken from
x = 90.4 to 219.0 um beside the M8 straps. A join continues its own strap on M6 and crosses
other straps only on M5 and M7, so the joins add no via. They take a quarter of the M6 tracks in the
pin channels, which had no straps before; nothing else changes. At register 3 in the worst
landing the joins then carry 1.0 mA of the current that leaves the macro, M8 5.3 mA and M9
7.0 mA.

Other changes were solved at the worst landing, at r6's power. The tracks are those of M5 and
M6 over the register files (the joins add the same share of M6 in the channels):

.. list-table::
   :header-rows: 1

   * - grid over the register files
     - M5 tracks
     - M6 tracks
     - VSS drop (mV)
   * - r6
     - 19%
     - 25%
     - 23.33
   * - M6 joined along the band (this change)
     - 19%
     - 25%
     - 22.17
   * - M5 at 0.216 um
     - 30%
     - 25%
     - 23.01
   * - M5 at 0.216 um, M6 joined
     - 30%
     - 25%
     - 21.84
   * - ten M5 pairs, M6 joined
     - 37%
     - 25%
     - 21.39
   * - M6 at 0.416 um, joined
     - 19%
     - 34%
     - 21.63
   * - M6 at 0.544 um, joined
     - 19%
     - 44%
     - 21.05
   * - M5 at 0.216 um, M6 at 0.544 um, joined
     - 30%
     - 44%
     - 20.65
   * - ten M5 pairs, M6 at 0.544 um, joined
     - 37%
     - 44%
     - 20.22

Wider M5 straps give each via to M6 four cuts instead of two, but gain little, since V5 holds
only 0.3 mV of the drop. A wider via to the M4 pins would gain another 1 mV but makes M4 pieces
96 nm tall, which the deck's M4.W.3 flags (no M4 height of an even multiple of 24 nm). Denser
or wider core M7 straps (north to south, 8% of the M7 tracks now) gave 0.3 to 0.9 mV at
(0, 12.5) for 15 to 30% of M7. Wider M6 straps over the register files gain 1.1 mV more at
19 points more of the M6 tracks over the band, where the routed design uses 28%. At sign-off
power the joins alone leave 0.73% of margin at the worst landing, so we kept to them.

Predicted effect
----------------

At sign-off power the worst landing, (87.5, 12.5) on VSS, goes from 2.39% to 2.27%, and r6's
landing from 2.03% to 1.87%. Every landing gains 0.05 to 0.18 points, a small share,
since M8 and M9 carry most of the drop and stay as they were. At r6's power the
worst landing goes from 3.33% to 3.17%, still over the limit, but that power is no longer
what sign-off applies. Holding 3% at that power as well would take more than the wider M6
straps of the table above (3.01% with 0.544 um).

Estimated or not run
--------------------

- The after figures are estimates: the grid was rebuilt on r6's placement and routing, where
  the joins now cross signal wires in the pin channels. The router will route around them when
  the flow runs on the new grid; placement, timing and routing with the new grid were not run.
- DRC: the kit's deck ran on two windows of the south band (95 to 145 um and 166 to 222 um in
  x, 0 to 36 um in y) with the grid alone, from the floorplan database, r6's grid against the
  new one. Both gave the same rules and the same number of markers. The routed layout with the
  new grid was not checked. The same check found the M4.W.3 markers of the wide vias to M4.
- Steps finer than 12.5 um were not run.
- The SRAM power rests on the abstract macros' typical Liberty, so every figure here is an
  estimate.

SRAM power at the workload
--------------------------

From the sign-off power report (``power/instances.tsv``, typical corner, the workload run):

.. list-table::
   :header-rows: 1

   * - macro
     - count
     - each (mW)
     - all (mW)
     - internal, leakage, switching (mW, all)
   * - ``fakeram_256x128``
     - 10
     - 2.55
     - 25.53
     - 24.23, 1.29, 0.01
   * - ``fakeregfile_64x64``
     - 8
     - 4.97
     - 39.79
     - 38.74, 1.03, 0.02
   * - ``fakeregfile_128x64``
     - 4
     - 4.98
     - 19.93
     - 19.38, 0.52, 0.04

The block draws 93.2 mW in all. r6's report gives the same instance power; its total added
2 mW to each of the 22 macros.
