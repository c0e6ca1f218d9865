Macros clocked ahead of the registers
=====================================

After slice_route_01 the macros were clocked 30 to 70 ps after the mean register arrival at SS. Every macro input asks for 50 ps of hold, so the repair put most of its 1,147 hold buffers on the macros' address, data and enable pins. Hold-buffer chains were followed to the pins they end at:

.. list-table::
   :header-rows: 1

   * - Chain ends at
     - Macros late
     - Macros ahead
   * - Macro inputs
     - 836
     - 22
   * - Register data pins
     - 433
     - 668
   * - Register scan inputs
     - 123
     - 122

Fix
---

The macro clock drivers are now placed by timing. Each one starts above the nearest ungated leaf buffer and, for up to three rounds on placement parasitics, moves up one level of the register tree while its macro is clocked later than 20 ps before the mean register arrival (``MACRO_CLOCK_LEAD``). Seven macros ended on the net behind the root buffer, four on the clock port's net, which is the root of the same tree, and one a level lower. The macro paths lose part of their setup slack of about 400 ps, and the other ends of the hold repair stay as they were.

The first run with this change showed the flow chasing a path that sign-off never times::

    The worst path runs from scan_en to u_lane_array.u_gate_product.u_icg/SE, with slack -18.208.

The flow leaves scan_en free so that the shift paths get hold repair, and it then times scan_en into the clock gates, which sit near the root of the tree, with the functional budget of 533 ps. Sign-off holds scan_en by case analysis in both modes. The flow's branch of the functional constraints now gives scan_en two cycles, and its worst setup slack after the tree went from -18.2 ps to +18.4 ps.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Macros late
     - Macros ahead
   * - Setup slack, sign-off (ps)
     - +24.4
     - +31.6
   * - Hold slack, sign-off (ps)
     - +4.1
     - +10.5
   * - Hold buffers
     - 1,147
     - 866
   * - Register clock arrival at SS (ps)
     - 222.1 to 279.8
     - 263.9 to 279.8
   * - Macro clock arrival at SS (ps)
     - 265.2 to 304.2
     - 168.3 to 249.5
   * - Global route overflow
     - 0
     - 0
   * - Router violations
     - 0
     - 0

Clock arrivals are those of ``make clock-latency-slice``, counted from the clock edge at the input of the port's driving cell. The tree itself changed between the runs, since the new constraints change synthesis. Sign-off's worst hold of +10.5 ps leaves room for the 4 to 6 ps by which hold inside a block read worse in flat timing on earlier projects.
