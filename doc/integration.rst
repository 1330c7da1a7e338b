Rosetown-TCAL integration notes
===============================

Rosetown-TCAL is delivered as a complete die in IHP SG13G2. The top module ``rosetown`` holds the core ``rosetown_core`` inside a ring of 99 pads from the kit's I/O library, and the die is signed off as one flat level, pad ring included. It is built with ``NUM_LANES`` = 8, so it contains eight calibration lanes and 13 SRAM macros. What the chip does at its ports and registers is specified in *Rosetown-TCAL interface*, and its architecture, floorplan and clocking in *Rosetown-TCAL specification*.

Views and build
---------------

The hand-off views are generated from the repository by make and are never committed. ``make handoff`` rebuilds every stage that is out of date and writes the views into ``build/handoff/``.

.. list-table:: Hand-off views
   :header-rows: 1

   * - File
     - Contents
   * - ``rosetown.gds``
     - layout of the die: the routed design with the standard-cell, I/O and SRAM layouts merged in, the kit's seal ring, and fill on Activ, GatPoly and Metal1 to Metal5 outside every cell
   * - ``rosetown.lef``
     - abstract of the die, with its outline and the ports on the pad pins of the I/O cells
   * - ``rosetown_<corner>_<mode>.lib``
     - timing model of the die at one corner, with on-chip variation in its arcs, for mode ``func`` (which also serves ``bist``) or ``shift``, as given in Timing models
   * - ``rosetown.v``
     - final netlist with the pad ring, the scan chains and every cell added by the flow
   * - ``rosetown_<corner>.spef``
     - parasitics of the final layout at one corner: the extraction that sign-off makes, with its capacitance scaled by 1.12 (slow), 1.0 (typical) or 0.88 (fast)
   * - ``rosetown_<mode>.sdc``
     - constraints of one operating mode, as given in Operating modes
   * - ``rosetown_<corner>_<mode>.sdf``
     - delays of the final layout for gate-level simulation, at the slow and fast corners in modes ``shift`` and ``bist``, without on-chip variation
   * - ``model_check.rpt``
     - comparison of each timing model with flat timing at the ports, as given in Timing models against flat timing

``<corner>`` takes the names below. Timing is signed off at the slow and the fast corner. The typical corner is handed over for reference.

.. list-table:: Corners
   :header-rows: 1

   * - ``<corner>``
     - Sign-off corner
     - Process
     - Core supply
     - I/O supply
     - Temperature
   * - ``slow``
     - ``slow_1p08V_125C``
     - slow
     - 1.08 V
     - 3.0 V
     - 125 C
   * - ``typical``
     - ``typ_1p20V_25C``
     - typical
     - 1.20 V
     - 3.3 V
     - 25 C
   * - ``fast``
     - ``fast_1p32V_m40C``
     - fast
     - 1.32 V
     - 3.6 V
     - -40 C

The kit has no SRAM view at -40 C, so the fast corner reads the SRAMs' view characterized at -55 C.

The build needs the kit under ``PDK_ROOT`` (default ``/opt/pdk``), the layout platform under ``FLOW_HOME`` (default ``/opt/orfs/flow``) and the tools listed in *Tools*. The make variable ``NUM_LANES`` must stay at 8 for the delivered chip. ``THREADS`` and ``CPUS`` set the thread count of each stage and the cores it is pinned to. Every stage writes its database, log and reports into ``build/flow/`` and is run again only when the content of its inputs changes, not when a file date moves, with one exception: the extraction of a routed or ECO database runs again when the database or the extraction script is newer, and its date line then makes the ECO rounds after it run again, with the same result.

.. list-table:: Make targets
   :header-rows: 1

   * - Target
     - Result
   * - ``synth``
     - synthesized netlist
   * - ``floorplan``
     - die, pad ring, SRAM placement, scan flops and power grid
   * - ``place``
     - placement with the scan chains stitched, its timing report and picture
   * - ``cts``
     - clock trees with setup and hold repair at both corners
   * - ``global_route``, ``route``
     - global route with its congestion map, then detailed route
   * - ``eco``
     - last timing and routing repairs on the routed database
   * - ``gds``
     - layout with seal ring and fill, and the layout picture in ``doc/``
   * - ``handoff``
     - the views above in ``build/handoff/``
   * - ``signoff``
     - every stage to the layout, then the sign-off run and the project's own checks

How the views are made
~~~~~~~~~~~~~~~~~~~~~~~

Every view is written from the database of the last ECO stage, or from the stream made of it, never from an earlier stage. The layout tool writes the netlist, the abstract and the timing models, one corner a session, because with several corners loaded a model takes the slow corner's clock-to-output at the fast corner. The parasitics are the extraction that sign-off makes of the final layout, with the same rules and via resistances, scaled to the corner. The timing models are written from each mode's constraints without the board's driving cell, which would otherwise be counted into every input arc. The GDS is the stream that sign-off checks, with the seal ring and fill in the top cell. The SDF files are written by the layout tool's timer from the same database and scaled extraction, with the reset arcs and the arcs that case analysis holds still. The kit's SRAM timing model has no arc from ``A_BIST_CLK`` to ``A_DOUT``, so each ``A_CLK`` arc is repeated for it, which holds because both pins are on one net. The bond pads, which have no simulation model, and the zero-delay wires from the output pads to the ports are left out.

Timing models
~~~~~~~~~~~~~

A timing model holds the die as one Liberty cell, ``rosetown``, at one corner. Mode ``shift`` has a model of its own, with the shift clock, ``tx_clk`` divided by 1 and ``scan_en`` timed. Mode ``bist`` has the pin settings, clocks and port budgets of ``func`` and is timed with the ``func`` model. When the models were set up, the layout tool wrote the same arcs for both modes at every corner; no ``bist`` model is written for a release, and the model check holds the ``func`` model to flat timing in mode ``bist``.

A model is timed with the hand-off SDC of its mode, changed in two places. The ``tx_clk`` generated clock is created on the ``tx_clk`` pin of the model instance instead of ``u_core.u_tx.u_tx_clock_buffer.u_cell/X``, and in ``func`` the ``set_case_analysis`` on the SRAMs' ``A_BIST_MEN`` pins is left out, because those pins are inside the model.

The on-chip variation of the SDC is in the arcs. The layout tool writes each delay arc twice, the early group marked by an ``sdf_cond``, and applies the derates to its setup, hold and pulse width checks but not to its delay arcs or clock tree paths. The flow therefore scales every late delay and clock tree table by the late derate (1.05) and every early one by the early derate (0.95), and leaves the output slews as written. A design-wide derate at the level above must be set back to 1.0 on the model, early and late, for example with ``set_timing_derate -late 1.0 -cell_delay [get_lib_cells rosetown_slow_func/rosetown]``, or the model's delays are derated twice.

``tx_clk`` leaves the model through an arc from the rising edge of ``core_clk``, which gives the forwarded clock its latency at the pin, rising and falling. The flow takes this arc from a second model written with ``tx_clk`` as a data output of ``core_clk``, because the layout tool writes no arc to the pin of a generated clock. The cell also holds a ``generated_clock`` group that names ``core_clk`` as master pin and the division of the mode. OpenROAD's timer does not create the clock from that group, so the ``create_generated_clock`` of the SDC is still needed, and the clock then takes its latency through the arc. The data and ``tx_clk`` share the first part of the ``core_clk`` tree, from which flat timing removes the derates as clock reconvergence pessimism. A model can't do that, so on the output bus in ``func`` and ``bist`` it reads worse than flat timing by up to 0.034 ns (slow), 0.020 ns (typical) and 0.013 ns (fast) on the release 1.7 layout, most of it that credit.

``rst_n`` and ``tap_trst_n`` are bounded by the constraints to 6.451 ns from the pin, with the clock latency ignored and no hold check, because the release of ``rst_n`` passes a reset synchronizer and ``tap_trst_n`` is asynchronous to ``tap_tck``. No Liberty arc can hold a bound that ignores the latency inside the cell. The layout tool writes a setup arc for each reset against its clock at the model's pin (``core_clk`` rising, ``tap_tck`` on both edges) from the recovery checks of the flops that the reset clears, with the clock latency inside the die included, and no hold arc. A level above that applies the bound with ``-ignore_clock_latency`` to the model reads it optimistic by up to 2.78 ns. The bound is met inside the die, and its flat slack, given below, is the figure that stands for both pins. The arcs hold for what they express, the release timed against the clock at the pin, and a level above that releases a reset synchronously to its clock times it against them.

Timing models against flat timing
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make model_check`` times the final layout flat and each timing model alone, at every corner in each of the modes ``func``, ``shift`` and ``bist``, one session for each view, corner and mode. Flat timing reads the final database, sign-off's extraction scaled to the corner and the mode's constraints without the board's driving cell. The model is instanced as the one cell of a top with the same ports, under the same constraints changed as Timing models gives, with the derates set back to 1.0 on the model. At every port with an input or output delay the check takes the worst setup and hold slack over the paths that end at a timing check. It also takes the latency of ``tx_clk`` at its pin in ``func`` and ``bist`` (in ``shift`` the pin has an output delay of its own and is compared as a port), and times each reset once more as a recovery check against its clock at the pin. The check fails where a figure lies outside the pass bar, or where a port or a figure is timed in one view only.

A model may read a figure at most 5 ps better than flat timing and at most 15 ps worse. Both figures are rounded to 1 ps, and the models' tables, interpolated at the board's 5 pF between their load points, give the flat delay of the output bus within 1 ps, so 5 ps is more than a sound model gains. On the worse side, the layout tool's late clock-to-output arcs lie up to 8 ps above flat timing at the slow corner (2 ps typical, 2 ps fast) on the release 1.7 layout, at the tables' own load points as well, against 7 ps on the layout that set the bar at twice that, rounded up, so that a later layout with a slower clock tree still passes. Where flat timing takes a clock reconvergence credit on a path, the worse side of the bar grows by that credit. A model that reads a port worse than flat timing costs the level above some margin and never hides a failing path, which is why the bar is wider on that side.

.. list-table:: Model against flat timing, largest difference of each kind (model minus flat, a negative value is pessimistic)
   :header-rows: 1

   * - Figures
     - Modes
     - Slow
     - Typical
     - Fast
   * - ``rx_data``, ``rx_ctrl``, ``tap_tdi``, ``tap_tms``, setup and hold
     - all
     - 0.000 ns
     - 0.000 ns
     - +0.001 ns
   * - ``scan_en``, setup and hold
     - ``shift``
     - 0.000 ns
     - 0.000 ns
     - 0.000 ns
   * - ``tap_tdo``, setup and hold
     - all
     - -0.003 ns
     - -0.004 ns
     - -0.002 ns
   * - ``tx_data``, ``tx_ctrl``, setup and hold
     - ``func``, ``bist``
     - -0.034 ns
     - -0.020 ns
     - -0.013 ns
   * - ``tx_data``, ``tx_ctrl``, ``tx_clk``, setup and hold
     - ``shift``
     - -0.008 ns
     - -0.002 ns
     - -0.002 ns
   * - ``tx_clk`` latency, late and early
     - ``func``, ``bist``
     - +0.008 ns, -0.002 ns
     - +0.002 ns, -0.002 ns
     - +0.002 ns, -0.001 ns
   * - ``rst_n``, ``tap_trst_n`` as recovery checks
     - all
     - 0.000 ns
     - 0.000 ns
     - 0.000 ns

A later ``tx_clk`` latency is pessimistic, since the late latency times hold on the output bus. The figures in this table and the two below were made by ``make model_check`` on the release 1.7 layout.

.. list-table:: Latency of ``tx_clk`` at its pin from the ``core_clk`` pin, flat timing with the derates
   :header-rows: 1

   * - Corner
     - Late rise
     - Late fall
     - Early rise
     - Early fall
   * - slow
     - 8.113 ns
     - 7.914 ns
     - 7.337 ns
     - 7.159 ns
   * - typical
     - 4.942 ns
     - 4.617 ns
     - 4.468 ns
     - 4.175 ns
   * - fast
     - 3.360 ns
     - 3.035 ns
     - 3.038 ns
     - 2.744 ns

.. list-table:: Slack of the reset bounds, flat timing and as the model reads it, in every mode that times the pin
   :header-rows: 1

   * - Port
     - Slow
     - Typical
     - Fast
   * - ``rst_n``, flat (stands)
     - 5.295 ns
     - 5.739 ns
     - 5.994 ns
   * - ``rst_n``, model
     - 8.072 ns
     - 7.471 ns
     - 7.155 ns
   * - ``tap_trst_n``, flat (stands)
     - 4.536 ns
     - 5.268 ns
     - 5.695 ns
   * - ``tap_trst_n``, model
     - 5.402 ns
     - 5.811 ns
     - 6.053 ns

Die and pad ring
----------------

The die is 2640 x 2640 um (6.97 mm2), with the core area starting 340 um inside each die edge. The derivation of the outline is given in *Rosetown-TCAL specification*, Floorplan.

.. list-table:: Pad stack, from the die edge inward
   :header-rows: 1

   * - Distance from the die edge
     - Contents
   * - 0 to 69.5 um
     - seal ring, added when the layout is streamed (its metal 25 to 36.4 um from the die edge)
   * - 69.5 to 139.5 um
     - bond pads of 70 x 70 um (``bondpad_70x70``), each centred on its I/O cell
   * - 139.5 to 319.5 um
     - I/O cells of 80 x 180 um on an 80 um pitch, 1 um I/O filler cells where two of them may not abut, and an
       ``sg13g2_Corner`` cell of 180 x 180 um at each corner
   * - 319.5 to 340 um
     - core supply ring on TopMetal1 and TopMetal2
   * - from 340 um
     - core, 1960 x 1960 um

Each side has 25 pad slots between its corner cells, in 2001 um. Slots are numbered from 0, west to east on the north and south sides and south to north on the west and east sides. The centre of slot ``k`` lies 359.5 + 80 ``k`` um from the die's west edge on the north and south sides and from its south edge on the west and east sides, and 1 um further for each I/O filler between pads before it on its side; the tables give each centre. Its bond pad is centred on the same line, 104.5 um from the die edge.

Where an ``sg13g2_IOPadIOVdd`` cell abuts another pad cell on its right, in the cells' own frame, which is the next slot on every side, the two cells' contacts and TopVia2 break the kit's contact space (Cnt.b) and TopVia2 space (TV2.b); so do two ``sg13g2_IOPadVdd`` cells, and an ``sg13g2_IOPadVdd`` cell with an ``sg13g2_IOPadIOVdd`` cell on its right. Such a pair has a 1 um I/O filler cell (``sg13g2_Filler200``) between its two cells, which carries the ring's supply rails. Here that is each IOVDD pad and the slot after it: south 16 and 17, west 11 and 12, north 11 and 12, east 1 and 2, and east 23 and 24. The only empty slot, east slot 0, is 79 um wide and holds I/O filler cells, so that the east side's two fillers fit.

Signal inputs use ``sg13g2_IOPadIn`` and signal outputs ``sg13g2_IOPadOut16mA``. The supply pads are listed again by net under Supplies. The three clock inputs, ``tap_tck``, ``core_clk`` and ``rx_clk``, take south slots 11 to 13, the only south slots whose pads face standard-cell rows rather than a spy SRAM. Up to release 1.2, ``tap_tck`` and ``test_mode`` held each other's slots.

.. table:: South side, west to east

   ====  ===========  ==============  =======================
   Slot  Centre (um)  Pad             Cell
   ====  ===========  ==============  =======================
   0     359.5        ``rx_data[8]``  ``sg13g2_IOPadIn``
   1     439.5        ``rx_data[7]``  ``sg13g2_IOPadIn``
   2     519.5        ``rx_data[6]``  ``sg13g2_IOPadIn``
   3     599.5        ``rx_data[5]``  ``sg13g2_IOPadIn``
   4     679.5        ``rx_data[4]``  ``sg13g2_IOPadIn``
   5     759.5        ``rx_data[3]``  ``sg13g2_IOPadIn``
   6     839.5        ``rx_data[2]``  ``sg13g2_IOPadIn``
   7     919.5        ``rx_data[1]``  ``sg13g2_IOPadIn``
   8     999.5        ``rx_data[0]``  ``sg13g2_IOPadIn``
   9     1079.5       VDD             ``sg13g2_IOPadVdd``
   10    1159.5       VSS             ``sg13g2_IOPadVss``
   11    1239.5       ``tap_tck``     ``sg13g2_IOPadIn``
   12    1319.5       ``core_clk``    ``sg13g2_IOPadIn``
   13    1399.5       ``rx_clk``      ``sg13g2_IOPadIn``
   14    1479.5       ``rst_n``       ``sg13g2_IOPadIn``
   15    1559.5       ``scan_en``     ``sg13g2_IOPadIn``
   16    1639.5       IOVDD           ``sg13g2_IOPadIOVdd``
   17    1720.5       IOVSS           ``sg13g2_IOPadIOVss``
   18    1800.5       ``tap_trst_n``  ``sg13g2_IOPadIn``
   19    1880.5       ``test_mode``   ``sg13g2_IOPadIn``
   20    1960.5       ``tap_tms``     ``sg13g2_IOPadIn``
   21    2040.5       ``tap_tdi``     ``sg13g2_IOPadIn``
   22    2120.5       ``tap_tdo``     ``sg13g2_IOPadOut16mA``
   23    2200.5       VDD             ``sg13g2_IOPadVdd``
   24    2280.5       VSS             ``sg13g2_IOPadVss``
   ====  ===========  ==============  =======================

.. table:: West side, south to north

   ====  ===========  ===============  =======================
   Slot  Centre (um)  Pad              Cell
   ====  ===========  ===============  =======================
   0     359.5        ``rx_data[9]``   ``sg13g2_IOPadIn``
   1     439.5        ``rx_data[10]``  ``sg13g2_IOPadIn``
   2     519.5        ``rx_data[11]``  ``sg13g2_IOPadIn``
   3     599.5        ``rx_data[12]``  ``sg13g2_IOPadIn``
   4     679.5        ``rx_data[13]``  ``sg13g2_IOPadIn``
   5     759.5        ``rx_data[14]``  ``sg13g2_IOPadIn``
   6     839.5        ``rx_data[15]``  ``sg13g2_IOPadIn``
   7     919.5        ``rx_data[16]``  ``sg13g2_IOPadIn``
   8     999.5        ``rx_data[17]``  ``sg13g2_IOPadIn``
   9     1079.5       ``rx_data[18]``  ``sg13g2_IOPadIn``
   10    1159.5       ``rx_data[19]``  ``sg13g2_IOPadIn``
   11    1239.5       IOVDD            ``sg13g2_IOPadIOVdd``
   12    1320.5       VDD              ``sg13g2_IOPadVdd``
   13    1400.5       VSS              ``sg13g2_IOPadVss``
   14    1480.5       IOVSS            ``sg13g2_IOPadIOVss``
   15    1560.5       ``rx_data[20]``  ``sg13g2_IOPadIn``
   16    1640.5       ``rx_data[21]``  ``sg13g2_IOPadIn``
   17    1720.5       ``rx_data[22]``  ``sg13g2_IOPadIn``
   18    1800.5       ``rx_data[23]``  ``sg13g2_IOPadIn``
   19    1880.5       ``rx_data[24]``  ``sg13g2_IOPadIn``
   20    1960.5       ``rx_data[25]``  ``sg13g2_IOPadIn``
   21    2040.5       ``rx_data[26]``  ``sg13g2_IOPadIn``
   22    2120.5       ``rx_data[27]``  ``sg13g2_IOPadIn``
   23    2200.5       ``rx_data[28]``  ``sg13g2_IOPadIn``
   24    2280.5       ``rx_data[29]``  ``sg13g2_IOPadIn``
   ====  ===========  ===============  =======================

.. table:: North side, west to east

   ====  ===========  ===============  =======================
   Slot  Centre (um)  Pad              Cell
   ====  ===========  ===============  =======================
   0     359.5        ``rx_data[30]``  ``sg13g2_IOPadIn``
   1     439.5        ``rx_data[31]``  ``sg13g2_IOPadIn``
   2     519.5        ``rx_data[32]``  ``sg13g2_IOPadIn``
   3     599.5        ``rx_data[33]``  ``sg13g2_IOPadIn``
   4     679.5        ``rx_data[34]``  ``sg13g2_IOPadIn``
   5     759.5        ``rx_data[35]``  ``sg13g2_IOPadIn``
   6     839.5        ``rx_data[36]``  ``sg13g2_IOPadIn``
   7     919.5        ``rx_data[37]``  ``sg13g2_IOPadIn``
   8     999.5        ``rx_data[38]``  ``sg13g2_IOPadIn``
   9     1079.5       ``rx_data[39]``  ``sg13g2_IOPadIn``
   10    1159.5       ``rx_data[40]``  ``sg13g2_IOPadIn``
   11    1239.5       IOVDD            ``sg13g2_IOPadIOVdd``
   12    1320.5       VDD              ``sg13g2_IOPadVdd``
   13    1400.5       VSS              ``sg13g2_IOPadVss``
   14    1480.5       IOVSS            ``sg13g2_IOPadIOVss``
   15    1560.5       ``rx_ctrl[0]``   ``sg13g2_IOPadIn``
   16    1640.5       ``rx_ctrl[1]``   ``sg13g2_IOPadIn``
   17    1720.5       ``rx_ctrl[2]``   ``sg13g2_IOPadIn``
   18    1800.5       ``rx_data[41]``  ``sg13g2_IOPadIn``
   19    1880.5       ``rx_data[42]``  ``sg13g2_IOPadIn``
   20    1960.5       ``rx_data[43]``  ``sg13g2_IOPadIn``
   21    2040.5       ``rx_data[44]``  ``sg13g2_IOPadIn``
   22    2120.5       ``rx_data[45]``  ``sg13g2_IOPadIn``
   23    2200.5       ``rx_data[46]``  ``sg13g2_IOPadIn``
   24    2280.5       ``rx_data[47]``  ``sg13g2_IOPadIn``
   ====  ===========  ===============  =======================

.. table:: East side, south to north

   ====  ===========  ===============  =======================
   Slot  Centre (um)  Pad              Cell
   ====  ===========  ===============  =======================
   0     359          empty            I/O filler
   1     438.5        IOVDD            ``sg13g2_IOPadIOVdd``
   2     519.5        IOVSS            ``sg13g2_IOPadIOVss``
   3     599.5        ``tx_data[0]``   ``sg13g2_IOPadOut16mA``
   4     679.5        ``tx_data[1]``   ``sg13g2_IOPadOut16mA``
   5     759.5        ``tx_data[2]``   ``sg13g2_IOPadOut16mA``
   6     839.5        ``tx_data[3]``   ``sg13g2_IOPadOut16mA``
   7     919.5        VDD              ``sg13g2_IOPadVdd``
   8     999.5        VSS              ``sg13g2_IOPadVss``
   9     1079.5       ``tx_data[4]``   ``sg13g2_IOPadOut16mA``
   10    1159.5       ``tx_data[5]``   ``sg13g2_IOPadOut16mA``
   11    1239.5       ``tx_data[6]``   ``sg13g2_IOPadOut16mA``
   12    1319.5       ``tx_clk``       ``sg13g2_IOPadOut16mA``
   13    1399.5       ``tx_data[7]``   ``sg13g2_IOPadOut16mA``
   14    1479.5       ``tx_data[8]``   ``sg13g2_IOPadOut16mA``
   15    1559.5       ``tx_data[9]``   ``sg13g2_IOPadOut16mA``
   16    1639.5       VDD              ``sg13g2_IOPadVdd``
   17    1719.5       VSS              ``sg13g2_IOPadVss``
   18    1799.5       ``tx_data[10]``  ``sg13g2_IOPadOut16mA``
   19    1879.5       ``tx_data[11]``  ``sg13g2_IOPadOut16mA``
   20    1959.5       ``tx_ctrl[0]``   ``sg13g2_IOPadOut16mA``
   21    2039.5       ``tx_ctrl[1]``   ``sg13g2_IOPadOut16mA``
   22    2119.5       ``tx_ctrl[2]``   ``sg13g2_IOPadOut16mA``
   23    2199.5       IOVDD            ``sg13g2_IOPadIOVdd``
   24    2280.5       IOVSS            ``sg13g2_IOPadIOVss``
   ====  ===========  ===============  =======================

Supplies
--------

The core runs from VDD at 1.2 V nominal and the I/O cells from IOVDD at 3.3 V nominal, within the ranges of the corners above. The twelve core supply pads feed the core ring, from which the core grid is drawn as *Rosetown-TCAL specification*, Power grid, describes. The I/O supplies run round the pad ring, whose cells are joined by abutment.

.. list-table:: Supply pads
   :header-rows: 1

   * - Net
     - Cell
     - Instances
     - Slots
   * - VDD
     - ``sg13g2_IOPadVdd``
     - ``u_pad_vdd_west``, ``u_pad_vdd_north``, ``u_pad_vdd_east_0``, ``u_pad_vdd_east_1``, ``u_pad_vdd_south_0``, ``u_pad_vdd_south_1``
     - west 12, north 12, east 7 and 16, south 9 and 23
   * - VSS
     - ``sg13g2_IOPadVss``
     - ``u_pad_vss_west``, ``u_pad_vss_north``, ``u_pad_vss_east_0``, ``u_pad_vss_east_1``, ``u_pad_vss_south_0``, ``u_pad_vss_south_1``
     - west 13, north 13, east 8 and 17, south 10 and 24
   * - IOVDD
     - ``sg13g2_IOPadIOVdd``
     - ``u_pad_iovdd_west``, ``u_pad_iovdd_north``, ``u_pad_iovdd_east_0``, ``u_pad_iovdd_east_1``, ``u_pad_iovdd_south``
     - west 11, north 11, east 1 and 23, south 16
   * - IOVSS
     - ``sg13g2_IOPadIOVss``
     - ``u_pad_iovss_west``, ``u_pad_iovss_north``, ``u_pad_iovss_east_0``, ``u_pad_iovss_east_1``, ``u_pad_iovss_south``
     - west 14, north 14, east 2 and 24, south 17

Every VDD and VSS pad must be bonded. The static drop analysis feeds the core grid at all twelve core pads, so its figures hold only when each of them is connected.

The current that the core draws is given by the sign-off power report, which runs the peak workload on the final netlist with extracted parasitics at the signed-off period. The pads' own power is reported there apart from the core's and is left out of the drop analysis. Idle power is measured separately, as Results and reports lists. SRAM power in both figures is an estimate, for the reason given in *Rosetown-TCAL specification*, Clock gating and idle power.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Source
     - ``func`` and ``bist``
     - ``shift``
     - Relation
   * - ``core_clk``
     - pad ``core_clk``
     - 6.451 ns (155 MHz)
     - 40.0 ns (25 MHz)
     - reference of the core
   * - ``rx_clk``
     - pad ``rx_clk``, forwarded with the input bus
     - 12.649 ns, the shortest period allowed (77.5 MHz nominal)
     - 12.903 ns, reaches no register
     - asynchronous to ``core_clk``
   * - ``tap_tck``
     - pad ``tap_tck``
     - 100 ns (10 MHz)
     - 100 ns
     - asynchronous to both
   * - ``tx_clk``
     - generated at ``u_core.u_tx.u_tx_clock_buffer.u_cell/X`` and driven to pad ``tx_clk``
     - ``core_clk`` divided by 2
     - ``core_clk`` divided by 1
     - synchronous to ``core_clk``

``rx_clk`` has no fixed phase to ``core_clk``, but its frequency must stay within the range that *Rosetown-TCAL interface*, Input bus, gives against ``core_clk``. The crossings between ``rx_clk``, ``tap_tck`` and ``core_clk`` pass two-flop synchronizers and carry a bounded delay instead of a clock relation, as *Rosetown-TCAL specification*, Clocks, gives. The same section gives the uncertainties and derates that apply to every clock.

``tx_clk`` is divided inside the chip and forwarded with its bus. Output words change on the ``core_clk`` edge at which ``tx_clk`` falls, and the board's receiver samples them on the rising edge of ``tx_clk``. The SDC therefore carries a hold multicycle on the output bus, with its reason written beside it.

``tx_clk`` runs while the core is out of reset and is held low in reset. No clock has to run while a reset is asserted. While ``rx_clk`` is stopped the receive side stays in reset and the core runs on.

Operating modes
---------------

.. list-table::
   :header-rows: 1

   * - Mode
     - ``test_mode``
     - ``scan_en``
     - ``rst_n``
     - Timed
     - Constraints
     - Hand-off file
   * - ``func``
     - 0
     - 0
     - in use
     - functional paths, with the SRAMs' BIST port set held idle
     - ``constraints/func.sdc``
     - ``rosetown_func.sdc``
   * - ``bist``
     - 0
     - 0
     - in use
     - functional paths with the BIST bus, the collars and the SRAMs' BIST port set at speed
     - ``constraints/bist.sdc``
     - ``rosetown_bist.sdc``
   * - ``shift``
     - 1
     - 1
     - held at 1
     - scan shift through every chain
     - ``constraints/shift.sdc``
     - ``rosetown_shift.sdc``

``func`` and ``bist`` have the same pin settings, clocks and port budgets. Memory BIST runs in the functional configuration, so on a board both files apply at once and ``bist`` only adds the internal paths of the test. In test mode ``shift`` times the shift and the capture cycle together, since it leaves ``scan_en`` free as an input within the 16 ns pin budget, so a capture with ``scan_en`` at 0 is timed at the shift rate at both corners, the scan enable tree included.

Board conditions and port timing
--------------------------------

The timing assumes that every input is driven by an ``sg13g2_buf_4`` and that every output drives 5 pF. The output pads' own Liberty capacitance limit lies below that load, so sign-off lists their pad pins as board-loaded and holds them to the range of their timing tables instead.

.. list-table:: Port budgets
   :header-rows: 1

   * - Ports
     - Modes
     - Against
     - Input delay (max, min)
     - Output delay (max, min)
   * - ``rx_data[47:0]``, ``rx_ctrl[2:0]``
     - ``func``, ``bist``
     - rising ``rx_clk`` at its pin
     - 5.8 ns, 1.0 ns
     -
   * - ``tx_data[11:0]``, ``tx_ctrl[2:0]``
     - ``func``, ``bist``
     - rising ``tx_clk`` at its pin
     -
     - 5.2 ns, 0.0 ns
   * - ``tap_tms``, ``tap_tdi``, ``tap_tdo``
     - all
     - ``tap_tck``
     - 40 ns, 0 ns
     - 40 ns, 0 ns
   * - ``rst_n``
     - ``func``, ``bist``
     - none, bounded to 6.451 ns from the pin with no hold check
     -
     -
   * - ``tap_trst_n``
     - all
     - none, bounded to 6.451 ns from the pin with no hold check
     -
     -
   * - ``rx_data[47:0]``, ``rx_ctrl[2:0]``
     - ``shift``
     - rising ``core_clk`` at its pin
     - 16 ns, 0 ns
     -
   * - ``tx_clk``, ``tx_data[11:0]``, ``tx_ctrl[2:0]``
     - ``shift``
     - rising ``core_clk`` at its pin
     -
     - 16 ns, 0 ns
   * - ``test_mode``, ``scan_en``
     - all
     - static, set as Operating modes gives
     -
     -

On the input bus a word launched by a rising edge of ``rx_clk`` reaches the pins no earlier than 1.0 ns and no later than 5.8 ns after that edge, and the chip captures it at the next rising edge. On the output bus the board's receiver may need up to 5.2 ns of setup and no hold against the rising edge of ``tx_clk`` at the pins. The scan pins follow the same reading against ``core_clk`` at the shift rate.

Resets
------

``rst_n`` resets the core and the receive side. It is asserted asynchronously and released through a reset synchronizer in each domain, the receive side after the core. ``tap_trst_n`` resets the TAP alone. The minimum length of each reset, what it clears and the first transfer that each port accepts after it are given in *Rosetown-TCAL interface*, Resets.

``test_mode`` must be held at 0 in operation, because test mode bypasses both reset synchronizers. A board that does not use the TAP can hold ``tap_trst_n`` low, which keeps the TAP in Test-Logic-Reset with IDCODE selected and the memory BIST start bit at 0.

Test access
-----------

.. list-table:: Scan
   :header-rows: 1

   * - Item
     - Setting
   * - chains
     - eight, balanced within one flop, over every ``core_clk`` and ``rx_clk`` flop (the TAP is not scanned)
   * - scan in, scan out
     - chain ``k`` in on ``rx_data[k]`` and out on ``tx_data[k]``, ``k`` = 0 to 7
   * - shift
     - ``core_clk`` at 25 MHz, ``test_mode`` and ``scan_en`` at 1, ``rst_n`` at 1
   * - other outputs in test mode
     - ``tx_data[11:8]``, ``tx_ctrl`` and ``tx_clk`` carry no defined value
   * - chain order and lengths
     - written by the scan stitching stage to ``build/flow/scan_chains.txt``

The chains are stitched by location after global placement, so their order changes with every layout and must be taken from the build that produced the hand-off views. The first flop of chain ``k`` is the capture register of ``rx_data[k]``, which shifts on ``core_clk`` through the test clock mux.

The TAP follows IEEE 1149.1 with a 4-bit instruction register and has no boundary register. Its instructions and IDCODE are listed in *Rosetown-TCAL interface*, Test access port.

Memory BIST runs March C- on all SRAMs at once at the ``core_clk`` rate. It is started through the MBIST_CONTROL instruction and read through MBIST_STATUS, as *Rosetown-TCAL interface*, Memory BIST, specifies. A test leaves every SRAM at zero, so the coefficients must be written again after it.

A memory test is run as follows, with ``test_mode`` and ``scan_en`` at 0 and ``core_clk`` running at its functional rate.

#. Release ``rst_n`` and ``tap_trst_n``, the latter with ``tap_tms`` high, and clock the TAP into Run-Test/Idle.
#. Shift 0b0100 (MBIST_CONTROL) into the instruction register, then shift a 0 and then a 1 through the 1-bit data register, so that the start bit rises at Update-DR.
#. Wait at least 3,000 ``core_clk`` cycles, or poll.
#. Shift 0b0101 (MBIST_STATUS) into the instruction register and shift the 20-bit status out. Bit 0 (done) must be 1 and bit 2 (any failure) 0. Bits 3 to 15 name a failing SRAM.
#. Write the coefficients again before the next frame.

The scan chains are loaded and unloaded as follows.

#. Hold ``rst_n`` high, set ``test_mode`` to 1 and keep it there for the whole test. Test mode bypasses the reset synchronizers and passes ``core_clk`` to the receive-side flops.
#. Set ``scan_en`` to 1 and shift the pattern in on ``rx_data[7:0]`` with ``core_clk`` at 25 MHz, for as many cycles as the longest chain has flops. The unload of the previous pattern appears on ``tx_data[7:0]`` at the same time.
#. Set ``scan_en`` to 0 for one ``core_clk`` cycle (capture), then back to 1.
#. Shift the captured values out while the next pattern goes in.

Shift and capture are both timed by ``rosetown_shift.sdc`` at 25 MHz, so the capture clock must run at the shift rate. ``scan_en`` may change from 0 ns to 16 ns after the ``core_clk`` edge at the pins. Four delay cells behind its pad keep the scan enable tree behind the clock tree, so a change right at the edge still meets hold at every flop.

Spare cells
-----------

The layout carries spare gates and flops for a later fix in the metal layers alone. They stand in groups on a grid over the standard-cell rows, and *Rosetown-TCAL specification*, Spare cells, gives the grid and the stock of each group. Every spare is fixed and kept out of the flow's repairs. Its inputs are tied through the tie cells of its group and its outputs are open. Instances are named ``spare_g<NNN>_<function>_<k>`` (for example ``spare_g017_nand2_1``), and tie nets ``spare_g<NNN>_tie_lo_<k>`` and ``spare_g<NNN>_tie_hi_<k>``. The spares stage writes the plan to ``build/flow/spares.csv``, one line for each spare and tie cell with its cell, placed origin, orientation, group and the tie net of each pin. The last column lists the pins as ``pin=net`` (``A1=spare_g001_tie_hi_1 A2=spare_g001_tie_hi_1 B1=spare_g001_tie_lo_4`` for an AOI spare), and a tie cell lists its output (``L_LO=spare_g001_tie_lo_4``).

.. list-table:: Spare cell reports
   :header-rows: 1

   * - Command
     - Result
   * - ``make handoff``
     - ``build/handoff/spares.rpt``: every spare with its cell, location, group, tie net of each pin and state, counts by function and by cell, and for each function the largest distance from a point of the standard-cell rows to the nearest free spare
   * - ``flow/spare_nearest.py``
     - the free spares of one function nearest to an instance or a point, with their distances
   * - ``make check_spares``
     - fails where a spare of the plan is missing, moved or resized, where one of its pins is open or on another net than its planned one (two pins swapped between the low and high tie nets among them), or where a tie net reaches any other pin. The layout is compared with the plan of its own build (item ``spares``) and with the committed plan of the release, ``flow/spares_plan.csv`` (item ``spares.committed``), so a fault that the spare stage repeats in its own plan is caught

A spare is free while its pins are connected exactly as the plan lists them. One whose pins are on its own tie nets alone but not as planned is reported as miswired and is not offered as free. Distances are taken in a straight line to the centre of the spare's cell. The five free NAND spares nearest to a register, for example, are listed by

.. code-block:: sh

   python3 flow/spare_nearest.py --def build/flow/6_final.def --plan build/flow/spares.csv \
       --function nand2 --near 'u_core.u_sorter.input_entry[0]$_DFF_PN0_' --count 5

and ``--at X Y`` takes a point in um instead of an instance.

A fix that uses spares changes the metal and via layers alone, and every front-end layer of the stream must stay as released. The hash of the stream's front-end layers is recorded with the release, and the stream of the fix must give the same hash. The fix also writes the plan of its own layout without the spares that it used, since the check holds every pin of a planned spare to its tie net.

No spare is on a scan chain. A spare flop (``sg13g2_sdfrbpq_2``) has its clock, reset and scan pins tied low, so it adds no clock load and no clock power and is held in reset until a fix connects it. A fix that uses one must do the following.

#. Connect ``CLK`` to a leaf net of the right clock, behind the clock gate of the logic that it joins. The added pin changes the delay of that leaf, so the skew and hold at the leaf must be checked, and the leaf rebalanced where they fail.
#. Connect ``RESET_B`` to the synchronized reset of its domain, or tie it high where the register needs no reset.
#. Connect ``SCE`` to the scan enable and ``SCD`` into a chain, preferably one of the shorter ones so that the chains stay balanced within one flop, and update the chain list and the scan shift run. Otherwise both stay tied low, and the lost coverage is accepted and stated in the record of the fix.

Known misses
------------

The items below are known and not mended in this release. None of them fails a check of the sign-off run.

.. list-table::
   :header-rows: 1

   * - Item
     - Effect
     - What to do
   * - Timing models on the output bus in ``func`` and ``bist``
     - the models keep the derates on the part of the ``core_clk`` tree that the data and ``tx_clk`` share, and read up to 0.034 ns worse than flat timing at release 1.7
     - none; flat timing gives the margin back
   * - Timing models at ``rst_n`` and ``tap_trst_n``
     - the bound from the pin that ignores the clock latency can't be carried by an arc, and the models read it up to 2.78 ns optimistic
     - use the flat slack of the bound, as Timing models gives
   * - Derates at the level above
     - the models carry the derates, and a design-wide derate applied to them counts twice
     - set the derate of the model cell back to 1.0, early and late
   * - SDF files carry no on-chip variation, and the BIST clock arcs of the SRAMs are copies of their functional clock arcs
     - gate-level runs with them are not a timing sign-off
     - use static timing for sign-off
   * - SRAM read registers in the scan capture simulation
     - the simulation with layout delays matches the zero-delay netlist at both corners in every flop but the 704 SRAM read-data registers, whose captures depend on the SRAM model's checks of random BIST-port data. Their capture paths are timed in ``shift`` (hold +1.588 ns at the fast corner at release 1.7)
     - mask these registers in the pattern set
   * - SRAM power
     - an estimate from the Liberty models, which weight an access by independent enable duties. Counting every enabled cycle as an access gives at most 1.84 mW instead of 0.06 mW at the peak
     - allow 2 mW more core power at the peak
   * - Flop internal power
     - OpenROAD and sign-off count each flop's unconditional internal power groups at full duty, the layout tool only outside the conditional ones. By the layout tool's figure the idle share is higher than the one given (14.60% against 13.35% at release 1.0; 11.31% at release 1.3 by OpenROAD's)
     - none; both lie within the 15% budget
   * - Metal fill and extraction
     - the views' parasitics and sign-off's extraction hold no fill. Extracted as grounded metal, the fill (0.42 um from drawn metal on Metal1 to Metal3, 1.0 um on Metal4 and Metal5) takes the slow-corner setup slack from +0.162 to +0.082 ns and the register clock pin slew at the typical corner from 86.7 to 88.4 ps at release 1.7, and the worst clock pin at the slow corner reads 139.4 ps with it. The last ECO round is timed with the fill of a draft stream. Floating fill and crosstalk were not analysed
     - keep 0.08 ns of the setup slack at the slow corner for the fill
   * - DRC decks
     - sign-off's DRC takes the kit's pads as black boxes and leaves out the kit's extra rules on a design of over 10,000 cells. The own checks run the main and extra decks on the pad ring cut out of the stream and the extra deck on the whole die, each in parts of at most 700 um with 50 um of their surroundings; a marker that reaches a part's cut is not judged (on the ring, 14 markers of the seal ring's passivation ring, which sign-off's DRC reads whole)
     - none
   * - The kit's bond pads
     - the kit's ``bondpad_70x70`` on its I/O cell breaks three of the kit's recommended rules by itself: exit length (Pad.fR), no TopVia2 under the pad (Pad.kR) and the pad's space to the I/O cell's Activ (Pad.d1R); 1,118, 14,256 and 119 markers on the ring at release 1.7, noted apart by the own checks, the first also by sign-off's DRC
     - none; the markers lie in the kit's own bond pad and I/O cells

Results and reports
-------------------

Figures that depend on a run are not repeated here. Each is read from the report below, written by ``make signoff`` or by the named target on the final layout. Items that sign-off has not yet passed are listed with their figures in ``signoff/pending``.

.. list-table::
   :header-rows: 1

   * - Figure
     - Report
   * - setup and hold slack per mode and corner
     - ``build/signoff/rosetown/report.json``, figures ``setup_slack_ns`` and ``hold_slack_ns``, and ``setup_slack_MODE_CORNER_ns`` for each mode and corner
   * - power at the peak workload, core and pads
     - ``build/signoff/rosetown/report.json``, figure ``power_mw`` and its parts, with each instance in ``power/instances.tsv`` beside it
   * - idle standard-cell power against the peak workload
     - ``make idle_power``, in ``build/simchecks/idle_power/``
   * - static drop on VDD and VSS
     - ``build/signoff/rosetown/report.json``, figures ``ir_drop_pct`` and ``ir_drop_mv``, with each segment in ``ir/``
   * - supply current density on straps and vias
     - ``make check_current_density``
   * - scan shift through every chain on the final netlist
     - ``make scan_shift``, in ``build/simchecks/scan_shift/``
   * - memory BIST through the TAP on the final netlist
     - ``make bist_run``, in ``build/simchecks/bist_run/``
   * - memory BIST and scan capture on the final netlist with the layout's delays, slow and fast corners
     - ``make timing_sims``, in ``build/simchecks/bist_timing/`` and ``scan_timing/``
   * - power by group, static drop and current density at the peak and in idle, with their worst locations
     - ``make power_reports``, in ``build/reports/power/``
   * - timing models against flat timing at the ports
     - ``make model_check``, ``build/handoff/model_check.rpt``
   * - shift and capture timing by class of path, slow and fast corners
     - ``make capture_report``, in ``build/reports/capture/``
   * - timing, clock pin slew, slew and load with the metal fill in the extraction
     - ``make fill_timing``, ``build/reports/fill/fill_timing.rpt``
   * - the kit's main and extra DRC decks on the pad ring, the extra deck on the whole die
     - ``make check_pad_ring_drc`` and ``make check_extra_rules``, with each part's reports in ``build/checks/pad_ring_drc/`` and ``extra_rules/``
   * - stage, slack, overflow, DRC count and area of each layout run
     - the run table in ``runs/``
