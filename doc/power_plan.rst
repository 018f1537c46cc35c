Power plan of release 2.1
=========================

Release 2.1 is the 1 GHz grade (level ``home_engine_1g``) with its SRAM clocks gated: each
macro clock pin ticks only in a cycle in which its port is enabled. Function, microcode image,
latencies, throughput, timing, outline, keep-out, pins and layers stay those of release 2.0.
The target is at most 35 mW at the sign-off's workload, against 104.1 mW in 2.0. The RTL
change follows this plan, and the runs from r30 on say what each step gave.

Where the power goes in 2.0
---------------------------

From the power report of release run r28 (the sign-off of 2.0's final database, the workload
of 46,060 cycles at 1.000 ns, TT), split by ``scripts/power_groups.py``:

.. list-table::
   :header-rows: 1

   * - group
     - instances
     - mW
   * - context store register banks (read / write / leakage)
     - 7
     - 18.85 / 18.83 / 0.90
   * - context store header bank (read / write / leakage)
     - 1
     - 2.70 / 2.69 / 0.13
   * - line-buffer lanes (read / write / leakage)
     - 4
     - 11.02 / 10.76 / 0.52
   * - directory ways (single port / leakage)
     - 8
     - 21.56 / 1.03
   * - microcode banks (single port / leakage)
     - 2
     - 5.39 / 0.26
   * - clock tree (tree buffers / SRAM clock drivers / feeds)
     - 489 / 22 / 6
     - 2.58 / 0.66 / 0.09
   * - clock gates
     - 135
     - 0.08
   * - registers
     - 12,808
     - 4.69
   * - repair buffers and port buffers
     - 4,447 / 1,047
     - 0.54 / 0.08
   * - hold buffers
     - 2,267
     - 0.05
   * - spare cells
     - 1,152
     - 0.09
   * - other logic
     - 35,637
     - 0.61
   * - total (internal 97.56, switching 3.67, leakage 2.86)
     - 
     - 104.10

The SRAM views charge 1.345 pJ on each edge of each clock pin, whatever the enables, so each of
the 34 clock pins costs 2.69 mW at 1 GHz: 91.5 of the 94.6 mW in the macros. Their enables
and data pins cost next to nothing, and leakage is 0.129 mW a macro. The SRAM figures rest on
the abstract views and stay estimates.

Enable duty over the same workload (the fraction of cycles with the enable high):

.. list-table::
   :header-rows: 1

   * - macros
     - port
     - duty
   * - context store banks r1 to r7, header bank
     - read
     - 26.5%
   * - context store banks r1 and r2, header bank
     - write
     - 6.2%
   * - context store banks r3 to r7
     - write
     - 0
   * - line-buffer lanes
     - read / write
     - 12.8% / 11.6%
   * - directory ways 0 to 7
     - single
     - 8.6% down to 6.9%
   * - microcode bank 0 / bank 1
     - single
     - 26.8% / 0 (0.3% of bank 0 is the load)

Clock gates
-----------

Each of the 34 SRAM clock pins gets a gate of its own inside its wrapper
(``he_sram_256x128``, ``he_sram_64x64``, ``he_sram_128x64``): the kit's latch-based
``ICGx1`` through ``he_clock_gate``, with ``scan_en`` on its test enable, as every other gate
of the design. A register file has two, one for its read clock and one for its write clock.
A gate drives its macro pin and nothing else.

.. list-table::
   :header-rows: 1

   * - macros
     - gate enable
     - 2.0 slack at the macro pin (ps, SS)
     - estimate (mW)
   * - context store banks, read
     - ``sel_valid``, the port's own
     - +131.9
     - 5.71
   * - context store banks, write
     - ``write_bank[k]``, the port's own
     - +586.7
     - 0.33
   * - header bank, write
     - ``alloc_try`` (wider)
     - +65.4 (``alloc_valid``)
     - 0.17 or more
   * - line-buffer lanes, read / write
     - the port's own
     - +178.4 / +132.9
     - 1.38 / 1.25
   * - directory ways
     - ``way_enable[w]``, the port's own
     - +94.5
     - 1.64
   * - microcode banks
     - ``sel_valid | ucode_write`` (wider)
     - +39.9 (``bank_enable[b]``)
     - 1.44

With the gates on the enables' duties the 34 pins come to 11.9 mW, the macros to 15.1 mW with
leakage, and the block to about 24.6 mW, not counting the gates themselves (34 gates, a few
microwatts each) and the drivers. That leaves 10 mW under the target for what the estimate
misses.

Enable timing
~~~~~~~~~~~~~

A gate's enable is due earlier than the macro's own enable. The gate's setup at SS is 57 to
75 ps against the view's flat 50 ps, and the gate sits a gate and a driver ahead of its pin,
about 60 ps at SS, since the tree sets the pin near the registers' mean arrival as in 2.0
(see Clock plan). An enable that met the macro pin with less than about 70 ps in 2.0 would fail
at its gate. Two do:

- The microcode banks' ``bank_enable[b]`` is ``sel_valid`` and bit 9 of the selected program
  counter, which comes through the 48-way program-counter choice of the scheduler (+39.9 ps
  at the pin in 2.0). Both bank clocks open on ``sel_valid | ucode_write`` instead: bank 1
  then ticks with every fetch, 26.5% of the cycles against none, which costs 0.71 mW.
- The header bank's write enable ``alloc_valid`` comes through the free-context search and the
  lock-table match (+65.4 ps). Its clock opens on ``alloc_try = lookup_request |
  putx_lookup``, the cycles in which the dispatcher tries an allocation, a superset of
  ``alloc_valid``. It costs what the tries without an allocation cost, at most the 2.69 mW of
  a free-running pin.

Placement is told that the SRAM gates are clocked 60 ps early, so that the repair before the
tree works on their enables with the real budget. The gate enables are reported as a class of
their own in each run, with their worst slack at SS.

Clock plan
~~~~~~~~~~

2.0 takes the SRAM clock pins off the clock net before the tree is built and hangs each macro
on the register tree afterwards through a ``BUFx16f`` driver in the row nearest its pin, fed
from a buffer beside a tree buffer, climbing up to three levels until the pin is no later
than the registers' mean arrival at FF. 2.1 does the same with the gate in the place of the
macro pin: the gates' clock pins leave the net before the tree, and each gate is put beside a
driver of its own in the row nearest its pin, so that the gated branch is a gate, a driver
and one pin. The climb then aims the pin as in 2.0, with the gate's delay inside the branch,
and a lift that overshoots is undone. The pins' hold against their input registers is thus
the same as in 2.0, and the clock spread stays within the project's bound (a tenth of the
period), which ``make check-clocks`` checks.

Modes and special cycles
~~~~~~~~~~~~~~~~~~~~~~~~

- Shift (``scan_en`` high): every gate is open, so the macro clocks run as in 2.0. The
  macros' contents are not kept across a shift, as in 2.0.
- Capture (``scan_en`` low, ``test_mode`` high): the gates follow their enables, as all gates
  of the design do. The macros are black boxes to scan, as in 2.0.
- Reset and the first cycle after it: each enable comes from registers that are reset, or from
  the directory's initialization, which holds every way enabled (``~init_done``) from reset
  until all 256 sets are written. The latch of each gate takes its enable in the low phase
  before the first rising edge, so no gate holds an unknown after reset. The reset check of the
  final netlist (``make reset-x``) covers it.
- Microcode load over the ring: ``ucode_write`` opens both microcode gates. The bank written is
  chosen by the macros' own enables, as in 2.0.
- Directory correction write: ``way_enable`` holds the correction term
  (``wb_correct`` and the error way), so the gate opens in that cycle.
- A read and a write of one register-file bank in one cycle: the read and write clocks have
  gates of their own, and both open.
- Hold of the macro inputs: the pins are aimed where 2.0 aimed them, so the inputs need the same
  hold. The 50 ps of hold on every input at every corner stays.
- Zero-delay gate-level runs (the sign-off's power activity and gate-level bench): a gated
  edge is a function of ``clk`` and a latch that changes only while ``clk`` is low, so in a run
  without delays it comes in the same time step as the edge of ``clk``, before any register
  that the edge clocks has changed. A macro on a gated clock thus samples the same inputs as one
  on ``clk``. The RTL already runs 135 gates on this rule.

Other recoveries
----------------

- Hold buffers (2,267 in 2.0, 0.05 mW): 631 sit on microcode bank 1's write data and 619 on
  ``fill_data_q``, paths with hundreds of picoseconds of setup slack. The kit's delay cells
  (``HB1xp67`` to ``HB4xp67``) are barred with every fractional drive; hold repair now frees
  them for its own run, so that one delay cell stands for several buffers. The power saved is
  small (each buffer only passes the data's toggles); the gain is area, cells and routing.
  The aim is 1.3's 1,266 or fewer.
- Clock tree (3.3 mW with the SRAM drivers): 34 gates and drivers in place of 22 drivers add a
  little; the tree itself is left as in 2.0.
- Registers (4.7 mW): almost all of it is clock-pin power of registers that are already behind
  the design's 135 gates or are clocked every cycle by design. Gating more of them is an RTL
  change beyond this release, worth at most a few milliwatts.
- Logic that toggles with nothing to do (other logic and repair buffers, 1.2 mW together): too
  small to pursue.

Verification
------------

- Each wrapper asserts that its gated clock ticks at every edge at which its port is enabled
  (``a_clock_on_access``, ``a_read_clock_on_access``, ``a_write_clock_on_access``), and that
  an edge that it passes had its gate's enable (``a_clock_idle`` and the read and write
  forms). A probe copy that drops one access must fail the first in a named bench run
  (``make check-clock-gates``).
- The locked bench must give 2.0's figures (177.69 requests per 1,000 cycles, 4.187
  microinstructions a request, write-back 4 and wake 3 cycles), with coverage and mutants at
  their bars, ``make regress`` at 1.000 ns and ``make model`` passing.
- The new RTL is proved against 2.0's RTL of record where the equivalence can decide it
  (``make power-equivalence``); what stands in for the gated macro clocks is given there.
