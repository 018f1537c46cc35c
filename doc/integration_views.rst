Hand-off views
==============

The hub takes the home engine as one hardened block. ``make views`` writes every view
that chip integration needs into ``build/home_engine/views/``, from the final database
of the routed block. The models, the parasitics and the constraints come from sessions
of the router's timer, one corner or one mode at a time.

.. list-table::
   :header-rows: 1

   * - view
     - file
     - source
   * - layout
     - ``home_engine.gds``
     - the merged stream: routed DEF with the kit's cell layouts; the SRAMs are empty
       cells, as their abstract views have no layout
   * - abstract
     - ``home_engine.lef``
     - the final database, written in the SS session
   * - timing models
     - ``home_engine_ss.lib``, ``home_engine_ff.lib``
     - func mode, one session a corner, SDC without port drivers
   * - netlist
     - ``home_engine.v``, ``home_engine_power.v``
     - the final netlist with scan, and the same with supply pins
   * - parasitics
     - ``home_engine_ss.spef``, ``home_engine_ff.spef``
     - extracted in each corner's session
   * - constraints
     - ``home_engine_func.sdc``, ``home_engine_shift.sdc``
     - each mode's SDC as read at SS, every value resolved

Times are in ps and capacitances in fF, in the models and the SDC files alike.

Each view depends on the content of its inputs, not on their dates, so a database that
is written again unchanged redoes nothing. The GDS is streamed without time stamps for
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
ps, measured on the r6 database.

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
     - 213.9
     - 213.9
     - +0.01
     - 118.7
     - 118.7
     - +0.01
   * - 
     - hold
     - 322
     - 232.4
     - 232.4
     - -0.01
     - 146.2
     - 146.2
     - 0.00
   * - 
     - clock to output, latest
     - 2
     - 569.4
     - 568.6
     - +0.81
     - 304.1
     - 304.0
     - +0.27
   * - 
     - clock to output, earliest
     - 2
     - 464.2
     - 464.3
     - -0.12
     - 256.4
     - 256.5
     - -0.14
   * - ``xbar_out_*``
     - setup
     - 2
     - -51.6
     - -51.6
     - 0.00
     - -50.3
     - -50.3
     - 0.00
   * - 
     - hold
     - 2
     - 160.4
     - 160.4
     - 0.00
     - 104.4
     - 104.4
     - 0.00
   * - 
     - clock to output, latest
     - 322
     - 638.9
     - 638.2
     - +0.92
     - 339.4
     - 339.0
     - +0.50
   * - 
     - clock to output, earliest
     - 322
     - 362.3
     - 362.3
     - -0.54
     - 209.2
     - 209.3
     - -0.25
   * - ``xbar_link_*``
     - setup
     - 1
     - 63.3
     - 63.3
     - 0.00
     - 13.9
     - 13.9
     - 0.00
   * - 
     - hold
     - 1
     - 162.8
     - 162.8
     - 0.00
     - 104.1
     - 104.1
     - 0.00
   * - 
     - clock to output, latest
     - 1
     - 642.1
     - 641.8
     - +0.32
     - 340.9
     - 340.7
     - +0.17
   * - 
     - clock to output, earliest
     - 1
     - 530.0
     - 530.6
     - -0.60
     - 292.6
     - 292.9
     - -0.28
   * - ``mem_*``
     - setup
     - 266
     - 174.8
     - 174.8
     - +0.01
     - 97.4
     - 97.4
     - -0.01
   * - 
     - hold
     - 266
     - 206.6
     - 206.6
     - 0.00
     - 143.0
     - 143.0
     - +0.01
   * - 
     - clock to output, latest
     - 354
     - 708.9
     - 708.4
     - +0.89
     - 377.7
     - 377.4
     - +0.53
   * - 
     - clock to output, earliest
     - 354
     - 377.7
     - 377.8
     - -0.41
     - 218.8
     - 218.9
     - -0.32
   * - ``ring_*``
     - setup
     - 17
     - 42.0
     - 42.0
     - -0.01
     - 14.3
     - 14.3
     - 0.00
   * - 
     - hold
     - 17
     - 11.8
     - 11.8
     - 0.00
     - 17.1
     - 17.1
     - 0.00
   * - 
     - clock to output, latest
     - 17
     - 241.9
     - 241.7
     - +0.20
     - 120.8
     - 120.6
     - +0.17
   * - 
     - clock to output, earliest
     - 17
     - 185.5
     - 185.5
     - -0.09
     - 96.6
     - 96.6
     - -0.03
   * - ``scan_*``
     - setup
     - 16
     - 39.4
     - 39.4
     - -0.01
     - 11.0
     - 11.0
     - 0.00
   * - 
     - hold
     - 16
     - 232.2
     - 232.2
     - 0.00
     - 141.5
     - 141.5
     - 0.00
   * - 
     - clock to output, latest
     - 16
     - 592.4
     - 591.7
     - +0.90
     - 335.2
     - 334.9
     - +0.43
   * - 
     - clock to output, earliest
     - 16
     - 203.2
     - 203.2
     - -0.35
     - 104.2
     - 104.2
     - -0.21
   * - resets
     - setup
     - 2
     - 16.9
     - 16.9
     - 0.00
     - 1.8
     - 1.8
     - 0.00

``xbar_link_*`` holds the two link ports of the crossbar, and ``ring_*`` the ring's data
and valid pins. The ring's reset is counted under resets. The clock pins carry only the
tree's arcs and are not compared.

``make check-views-fault`` shows the check failing. It copies the SS model with the hold
arc of ``xbar_in_flit[0]`` made 25 ps shorter and passes only when the check fails on
that pin::

    FAIL xbar_in_flit[0]: hold 156.07 ps in the model, 181.07 ps in the block
    1338 ports of the block, 1338 of the model, 1 beyond 2.0 ps or unmatched
