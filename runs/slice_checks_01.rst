Clock insertion delay and SLVT share of the routed slice
========================================================

Two targets of the specification are not measured by sign-off at the slice level: the clock insertion delay inside a slice (at most 350 ps) and the share of SLVT cells (at most 35% of cells). Each has a script and a make target, and each was run on the routed slice of slice_signoff_01 and once on an input that must fail.

.. list-table::
   :header-rows: 1

   * - Target
     - Script
     - Reads
   * - ``clock-latency-slice``
     - ``scripts/check_clock_latency.tcl``
     - the final DEF and SPEF, the functional constraints, one corner's libraries in a session of its own
   * - ``slvt-slice``
     - ``scripts/check_vt_share.py``
     - the final DEF

The insertion delay is the latest clock arrival at any register or macro clock pin, counted from the clock edge at the input of the port's driving cell. It so includes the delay of the buffer that stands for the top's last clock buffer (about 30 ps at SS), which errs on the safe side. Clock gates are not counted as sinks. The SLVT share counts logic cells by their flavour suffix, without taps and fill cells.

Results
-------

.. list-table::
   :header-rows: 1

   * - Corner
     - Registers (ps)
     - Mean (ps)
     - Macros (ps)
     - Latest (ps)
   * - slow
     - 249.7 to 267.7
     - 256.3
     - 195.1 to 222.4
     - 267.7
   * - typical
     - 175.5 to 192.4
     - 182.3
     - 139.4 to 163.2
     - 192.4
   * - fast
     - 134.5 to 150.4
     - 141.4
     - 108.8 to 130.6
     - 150.4

All 9,022 logic cells are RVT, so the SLVT share is 0%. Both checks pass.

Inputs that must fail
---------------------

.. list-table::
   :header-rows: 1

   * - Input
     - Result
   * - The placement of slice_place_01, before the clock tree, on placement parasitics
     - ``FAIL: insertion delay 2902.7 ps at slow over 350 ps``, exit 1
   * - A copy of a routed DEF with two of every five logic cells renamed to their SLVT twins
     - ``FAIL: SL share 40.0% over 35%``, exit 1

Not checked here: the top's share of the insertion delay (225 ps of the 595 ps from the block pin), which the top's clock report measures across both levels.
