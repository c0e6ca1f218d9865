Flat hold on scan_in[19] at FF
==============================

In release 1.1, flat timing across both levels reads hold at FF in func mode at +1.0 ps on the path from the input port scan_in[19] into ``u_spine.g_prior_skid[5].entry_data[25]$_DFF_P_/SI``. The block's sign-off reads the same path at +11.8 ps. The input's -min of 0 counts from a reference clock pin (``set_input_delay {*}[at_mean_arrival clk]``, see ``signoff help timing``). That reference arrives at 204.4 ps in flat timing and at 215.2 ps in sign-off. This record traces the difference in both tools' reports.

Runs
----

All runs read the release 1.1 build as rebuilt by make_signoff_08: the top's layout and extraction from top_signoff_13 and the slice's from slice_signoff_13. Its figures are those of top_signoff_12 and own_checks_08.

- top_signoff_13: sign-off's own report of the path, ``timing/func/FF/hold.rpt``, with ``effective.sdc`` and ``sta.tsv`` beside it.
- own_checks_09: ``make flat-timing`` of that build, ``checks/flat/func_fast.rpt``.
- flat_hold_path: the flat session for func mode at FF, with the environment of the make recipe (``make -n flat-timing`` with TOP_SIGNOFF_OUT and SLICE_SIGNOFF_OUT set to the release build). A wrapper sources ``scripts/flat_timing.tcl`` unchanged, holds back its ``exit``, and then reports the path with ``report_checks -path_delay min -format full_clock_expanded -fields {slew cap input_pins nets}``, both candidate reference pins with ``report_arrival``, the means that ``at_mean_arrival`` works from, and the constraints as read (``write_sdc``). Its report equals own_checks_09's line for line below the header.
- flat_hold_signoff_ref: the same session on a scratch copy of ``rrc_top.func.sdc`` whose clk reference is pinned to sign-off's register. It is a probe, not a fix.
- flat_hold_sinks: the same session, listing the clock sinks that ``at_mean_arrival`` counts in the flat session.
- flat_hold_no_sram_ref: like flat_hold_signoff_ref, but pinned to the register nearest the mean once the SRAM clock pins are left out (see below).

What each reading applies
-------------------------

.. list-table::
   :header-rows: 1

   * - Item
     - Sign-off (top_signoff_13)
     - Flat (own_checks_09, flat_hold_path)
   * - Reference pin of clk
     - ``u_spine.g_app_entry[1].entry_data[249]$_DFF_P_/CLK``, a top register
     - ``u_slice3/u_capture.g_group[2].group[18]$_DFF_P_/CLK``, a register inside u_slice3
   * - Mean that picked it
     - 231.4 ps over the top's registers. The slices are macros of their timing view, and their registers are hidden
     - 224.05 ps over 15,086 sinks: 8,038 top registers (mean 231.44), and 7,048 sinks in the slices (mean 215.61), which include the 48 SRAM clock pins
   * - Latency
     - Propagated, clock network only (source latency 0)
     - The same
   * - Derate on the reference's arrival
     - Early, 0.95 on cells and nets
     - The same
   * - Parasitics
     - ``signoff/rrc_top/parasitics/FF.spef``
     - The same file for the top, and ``signoff/rrc_slice/parasitics/FF.spef`` under each slice
   * - Corner
     - FF libraries, slice by its fast view
     - FF libraries, slice by its netlist
   * - Reference's early arrival
     - 215.2 ps
     - 204.4 ps

The constraints as read are the same in both. Once numbers are normalised, sign-off's ``effective.sdc`` and the flat session's ``write_sdc`` differ only in the clk reference pin, on all 1,664 clk input and output delays. cfg_clk's 216 delays have the same reference in both (``u_registers.write_data[12]$_DFFE_PP_/CLK``).

Excerpts
--------

Sign-off, ``timing/func/FF/hold.rpt`` of top_signoff_13 (the reference's arrival is shown):

.. code-block:: text

                              0.0000    0.0000   clock source latency
     1    2.4307    0.0091    0.0023    0.0023 ^ clk (in)
     ...
     3   38.3330    0.0199    0.0198    0.0523 ^ clk_centre5123/Y (BUFx16f_ASAP7_75t_L)
     1   15.9613    0.0079    0.0171    0.0693 ^ clk_registers5124/Y (BUFx16f_ASAP7_75t_L)
     ...
                    0.0208    0.0021    0.2152 ^ u_spine.g_app_entry[1].entry_data[249]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)
                              0.0000    0.2152 v input external delay
     ...
                                        0.0118   slack (MET)

``sta.tsv`` of the same run: ``reference  clk  u_spine.g_app_entry[1].entry_data[249]$_DFF_P_/CLK  0.231405``.

Flat, flat_hold_path:

.. code-block:: text

                 0.0    0.0   clock source latency
   2.4    9.1    2.0    2.0 ^ clk (in)
   ...
  38.3   19.9   15.2   52.3 ^ clk_centre5123/Y (BUFx16f_ASAP7_75t_L)
         54.9   15.6   67.8 ^ clk_slices_lower5126/A (BUFx16f_ASAP7_75t_L)
  27.2   18.3   19.2   87.1 ^ clk_slices_lower5126/Y (BUFx16f_ASAP7_75t_L)
         29.3    7.0   94.1 ^ u_slice3/clkbuf_0_clk/A (BUFx16f_ASAP7_75t_R)
   ...
         17.1    3.0  204.4 ^ u_slice3/u_capture.g_group[2].group[18]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)
                 0.0  204.4 v input external delay
   ...
                        1.0   slack (MET)

   set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay
     -reference_pin [get_pins {u_slice3/u_capture.g_group[2].group[18]$_DFF_P_/CLK}] [get_ports {scan_in[19]}]

   corner default registers 15086 mean 224.05 ps; top-level registers 8038 mean 231.44; slice registers 7048 mean 215.61
   u_slice3/u_capture.g_group[2].group[18]$_DFF_P_/CLK   (clk ^) r 204.3809:243.7127   (early:late, mid 224.05)
   u_spine.g_app_entry[1].entry_data[249]$_DFF_P_/CLK    (clk ^) r 215.1796:247.6607   (early:late, mid 231.42)

The two reports agree up to clk_centre5123 (52.3 ps in both) and on the capture side (251.7 ps at the endpoint's clock pin in both). In the flat session, sign-off's reference pin arrives at 215.18 ps, which is sign-off's 215.2. The latency of the same pin is not read differently. The two readings pick different pins.

Cause
-----

``at_mean_arrival`` picks the register whose clock arrival, midway between early and late, is nearest the mean over the clock's registers. Sign-off sees only the top's registers, and the slices are macros of their timing views. Flat timing sees the registers of both levels. The slices' registers arrive about 16 ps before the top's at FF, so the flat mean is earlier and the pick falls inside u_slice3. The hold check uses the reference's early arrival, and that is 10.8 ps earlier in flat timing. The probe with sign-off's pin gives sign-off's figure exactly: +11.8 ps (11.76) on the path, reference 215.2 ps (flat_hold_signoff_ref).

The 10.8 ps come in two parts:

- 7.3 ps (from +4.4 to +11.8 ps, 4.42 to 11.76) come from counting the slices' registers in the mean. This is the documented contract. The integration notes (Clocks) count the block's port budgets from the mean arrival at the registers in the top and the slices. Run records top_signoff_02 and timing_model_01 chose to keep flat timing on its own reference for this reason, and the top's hold repair keeps margin for it.
- 3.5 ps (from +1.0 to +4.4 ps, 0.96 to 4.42) come from which register is picked among those equally near the mean. The flat session runs in the place-and-route tool, so sign-off's SDC procedures take their branch for tools without OpenSTA's inner commands. That branch leaves out cells whose ``is_macro`` is set, and the tool takes ``is_macro`` from the Liberty. ``fakeram_256x64`` has no macro attribute there (``is_macro 0``, ``is_memory 1``, though its LEF master is a block). The 48 SRAM clock pins, which arrive 20 to 30 ps before the mean, are therefore counted as register sinks (flat_hold_sinks). The procedure's own rule, and its sign-off branch, leave macros out. They move the mean by only 0.09 ps (224.05 against 224.14), but that is enough to change the pick. Without them the nearest register is ``u_sequencer.settle[0]$_SDFFE_PP0P_/CLK``, a top register 0.001 ps from the mean, with an early arrival of 207.8 ps against 204.4. With that reference the path reads +4.4 ps, and the worst flat hold at FF is +4.4 ps on the same path (flat_hold_no_sram_ref). Each pick sits at its own mean, but their spreads between early and late differ, so the pick moves the hold figure by whole picoseconds.

What was changed
----------------

Nothing. The project's flat timing reads the same SDC as sign-off, the same top extraction at the same corner, with propagated clocks and the same derates. Its reference follows the documented budget contract. The larger part of the difference is legitimate, and flat timing is the stricter of the two readings on it.

The smaller part comes from the branch of sign-off's SDC procedures for the place-and-route tool, together with the SRAM's Liberty view. It lies in neither ``scripts/flat_timing.tcl`` nor the constraints. It makes flat hold 3.5 ps pessimistic on this path, not optimistic. Pinning a reference in the constraints would change the top's layout and hide the legitimate 7.3 ps. Redefining sign-off's procedures in the flat script would make the project wrap a sign-off check. So neither was done. The constraints and the flat script stand as released.

Figures
-------

Hold slack of scan_in[19] into ``u_spine.g_prior_skid[5].entry_data[25]$_DFF_P_/SI``, func mode, FF. Nothing was changed, so the readings after this record are those before it.

.. list-table::
   :header-rows: 1

   * - Reading
     - Run
     - Reference pin
     - Reference latency, early (ps)
     - Hold slack (ps)
   * - Sign-off, before and after
     - top_signoff_13
     - ``u_spine.g_app_entry[1].entry_data[249]`` (top)
     - 215.2
     - +11.8
   * - Flat, before
     - own_checks_09
     - ``u_slice3/u_capture.g_group[2].group[18]``
     - 204.4
     - +1.0
   * - Flat, reproduced (after: the same)
     - flat_hold_path
     - ``u_slice3/u_capture.g_group[2].group[18]``
     - 204.4
     - +1.0
   * - Flat, probe with sign-off's pin
     - flat_hold_signoff_ref
     - ``u_spine.g_app_entry[1].entry_data[249]`` (top)
     - 215.2
     - +11.8
   * - Flat, probe without the SRAM clock pins in the mean
     - flat_hold_no_sram_ref
     - ``u_sequencer.settle[0]`` (top)
     - 207.8
     - +4.4

Open
----

- The procedures' branch for the place-and-route tool counts the SRAM clock pins wherever a session in that tool resolves ``at_mean_arrival`` on a netlist with SRAMs, in flat timing and probably in the slice's own layout flow too. The latter was not checked. A fix belongs to sign-off's procedures, or to the SRAM's Liberty view (``is_macro_cell``). Neither is a project file.
- The integration notes (Clocks) give the chip a mean arrival of 230.1 ps at FF over 15,038 registers. That figure is the clock tree report's late arrival. The budgets count from a midway arrival over 15,086 sinks (224.05 ps in this build), with the hold check on the reference's early arrival. This record does not settle which figure the chip should be given.
