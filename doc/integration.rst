Integration notes
=================

Barrow-ACQ is delivered as one flat hard block, ``barrow_acq``, with its GDS,
an abstract LEF, Liberty views at ss_100C_1v60, tt_025C_1v80 and
ff_n40C_1v95, the routed netlist, SPEF for each corner and the constraints of
its three modes. ``make views`` writes them from the routed database. The
interface specification gives every port, register and reset rule, and the
plan gives the floorplan and clocking.

Supplies
--------

The block has one supply pair, ``VPWR`` and ``VGND``, which also feeds the
SRAMs' ``vccd1`` and ``vssd1``. The grid ends in met5 stripes over the whole
core, which are the block's supply pins. Signals use met1 to met4 only, so the
top can route met5 over the block's edge but no signal layer across it.

The static drop inside the block is held to 2% of the supply, with 4 mW for
each active SRAM. In a hierarchy the drops of the levels add, so the chip's
budget for this block must leave room for the drop from the pads to the
block's pins.

Clocks and resets
-----------------

* ``clk_core`` (75 MHz), ``clk_apb`` (25 MHz) and ``clk_sleep`` (32.768 kHz)
  are asynchronous to each other. The block stops ``clk_core`` internally when
  it sleeps, and the source may also stop it at any time. ``clk_apb`` may stop
  whenever the host likes. ``clk_sleep`` must never stop.
* ``clk_scan`` is used only with ``test_mode`` high.
* Each reset is asserted asynchronously and released inside the block. The
  minimum lengths are three ``clk_sleep`` periods for ``rst_core_n`` and
  ``rst_apb_n`` and three ``clk_apb`` periods for ``rst_sleep_n``.
* The port budgets count from the mean clock arrival at the block's
  registers, so the top must give the block's clock pins their share of the
  top's insertion delay. The block's own insertion delay is in the clock
  report of each run.

Ports and timing
----------------

The port budgets are those of the interface specification: 8.7 ns outside on
the front-end ports, 6.0 ns on the demodulator ports, 20 ns on APB and half a
sleep period on the ``slp_`` ports. Every input is assumed to be driven by a
``sky130_fd_sc_hd__buf_4`` and every output to drive 10 fF. Pins stand on the
edges named in the port table: front end west, demodulator and APB north,
sleep unit east, test and clock pins south.

Modes
-----

The constraints come in three modes, which the top merges into its own:

* ``func`` with all three functional clocks and the crossings bounded by
  maximum delays,
* ``sleep`` with ``clk_sleep`` alone,
* ``shift`` with ``clk_scan`` on every domain and the resets timed on it.

The eight scan chains run from ``scan_in[i]`` to ``scan_out[i]``. Chains 0 to
5 hold the core domain's flops, chain 6 the APB domain's and chain 7 the
sleep domain's.
