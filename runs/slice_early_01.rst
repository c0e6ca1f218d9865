Early sign-off of the placed slice
==================================

``signoff run signoff/rrc_slice.toml --early build/rrc_slice/place_gp.def`` was run on the global placement of slice_place_01, as the CI step runs it. It judges lock, placement (taps), exceptions, constrained and sdc in both modes.

The first run failed its sdc check on every port of both modes, because the configuration gives no port budgets to compare with the constraints, and on the clock, which had a transition but no driving cell::

    fail input_delay/func: app_data[0], app_data[10], app_data[11] and 169 more: no [[timing.port]] gives input_ns (the SDC has [0, 0.5334] ns as written at SS)
    fail driver/func: app_data[0], ... and 169 more: driven by BUFx4_ASAP7_75t_R, and no [[timing.port]] gives its driver; clk: no set_driving_cell for both edges, min and max
    fail load/func: cmb_data[0], cmb_data[10], cmb_data[11] and 137 more: no [[timing.port]] gives load_ff (the SDC has 4)

The clock pin now has the same driving cell as the data pins, BUFx4, with the top's slowest edge of 60 ps at its input; a driving cell hides a transition set on the same port, so the 60 ps can no longer be given at the pin itself. The port budgets belong in ``signoff/rrc_slice.toml``, which this work does not own. A trial configuration outside the project that includes it and adds the two entries below passed every item.

.. code-block:: toml

   [[timing.port]]
   name = "*"
   modes = ["func"]
   input_ns = [0.0, 0.5334]
   output_ns = [0.0, 0.5334]
   driver = "BUFx4_ASAP7_75t_R"
   load_ff = 4

   [[timing.port]]
   name = "*"
   modes = ["shift"]
   input_ns = [0.0, 6.0]
   output_ns = [0.0, 6.0]
   driver = "BUFx4_ASAP7_75t_R"
   load_ff = 4

.. list-table::
   :header-rows: 1

   * - Group
     - Project configuration
     - With the port entries
   * - lock
     - pass (2 of 2)
     - pass (2 of 2)
   * - placement
     - pass (2 of 2)
     - pass (2 of 2)
   * - exceptions
     - pass (3 of 3)
     - pass (3 of 3)
   * - constrained
     - pass (19 of 19)
     - pass (19 of 19)
   * - sdc
     - fail (12 of 20)
     - pass (20 of 20)
   * - Verdict
     - SIGNOFF FAIL
     - SIGNOFF PARTIAL

The run takes about 45 s at four threads. Until the configuration has the port entries, ``make ci-slice`` fails at this step.
