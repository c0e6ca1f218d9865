Early sign-off of the placed top
================================

``signoff run signoff/rrc_top.toml --early`` judges lock, placement (taps), exceptions, constrained and sdc in both modes. It was run first on the synthesized netlist and then on the placed design of top_place_01 (``make early-top``, with ``TOP_SIGNOFF`` naming another configuration where needed).

On the netlist with the project's configuration, exceptions and constrained passed, and the slice's paths were not judged, since its Liberty was not at the path that the configuration names. The sdc check failed on ports that no limit covers and on the scan budgets of the functional mode::

    fail input_delay/func: scan_in[0], scan_in[10], scan_in[11] and 13 more: no [[timing.port]] gives input_ns (the SDC has [0, 0] ns as written at SS)
    fail driver/func: axi_araddr[10], axi_araddr[11], axi_araddr[2] and 476 more: driven by BUFx4_ASAP7_75t_R, and no [[timing.port]] gives its driver
    fail load/func: axi_arready, axi_awready, axi_bresp[0] and 426 more: no [[timing.port]] gives load_ff (the SDC has 4)
    fail input_delay/shift: axi_araddr[10], ... no [[timing.port]] gives input_ns (the SDC has [0, 0.8] ns as written at SS); dec_app_data[0], ...

The locked limits give budgets for det_*, dec_* and axi_* in the functional mode only, and no driver or load. Those entries belong in ``signoff/rrc_top.toml``, which this work does not own. A trial configuration outside the project, with the same content, the slice views of top_place_01 and the entries below, then failed only on the scan ports, whose functional budget of 0 ps the check wants above zero::

    fail input_delay/func: scan_in[0], scan_in[10], scan_in[11] and 18 more: [0, 0] ns as written at SS (max above 0)

The scan ports now keep 40% of the clk period (355 ps) outside the block in the functional mode too, and chain 20 the same 355 ps against cfg_clk. With that the trial configuration passed every item.

.. code-block:: toml

   [[timing.port]]
   name = "scan_*"
   modes = ["func"]
   input_ns = [0.0, 0.355]
   output_ns = [0.0, 0.355]

   [[timing.port]]
   name = "scan_*"
   modes = ["shift"]
   input_ns = [0.0, 4.0]
   output_ns = [0.0, 4.0]

   [[timing.port]]
   name = "det_*"
   modes = ["shift"]
   input_ns = [0.0, 0.355]
   output_ns = [0.0, 0.355]

   [[timing.port]]
   name = "dec_*"
   modes = ["shift"]
   input_ns = [0.0, 0.445]
   output_ns = [0.0, 0.445]

   [[timing.port]]
   name = "axi_*"
   modes = ["shift"]
   input_ns = [0.0, 0.800]
   output_ns = [0.0, 0.800]

   [[timing.port]]
   name = "*"
   driver = "BUFx4_ASAP7_75t_R"
   load_ff = 4

Since then the project's configuration has received port entries of its own (the scan budgets above, one shift-mode entry for all other ports at 355 ps, and the driver and load). On the placed design of top_place_01 (commit 1d6db1e) it passes all five groups, but it names the slice's views under ``build/rrc_slice/``, which the slice's routed flow writes and the top's placement does not, so the paths into and out of the slices are not judged there. Naming the views of top_place_01 instead, as the trial configuration does, brings them in.

.. list-table::
   :header-rows: 1

   * - Group
     - Netlist, first configuration
     - Placed design, project configuration
     - Placed design, views of top_place_01
   * - lock
     - pass (2 of 2)
     - pass (2 of 2)
     - pass (2 of 2)
   * - placement
     - not applicable (no taps in a netlist)
     - pass (2 of 2, all 19,155 cells on a row within reach of a tap)
     - pass (2 of 2)
   * - exceptions
     - pass (3 of 3)
     - pass (3 of 3)
     - pass (3 of 3)
   * - constrained
     - pass (12 of 12)
     - pass (12 of 12), slices not judged
     - pass (19 of 19)
   * - sdc
     - fail (13 of 21)
     - pass (21 of 21)
     - pass (21 of 21)
   * - verdict
     - SIGNOFF FAIL
     - SIGNOFF PARTIAL
     - SIGNOFF PARTIAL

The constrained check notes that rst_n and cfg_rst_n are timed by their 300 ps bound alone, as the constraints intend. With the views, the run times 34,974 endpoints with 10 exceptions over 8 of them, and takes about two minutes on four threads.
