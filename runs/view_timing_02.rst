The top's det_llr_ hold views against flat timing
=================================================

Run make_signoff_14: ``make signoff THREADS=8`` on commit a7912fa, whose build is that of commit f7141d6, from an empty build folder on 2026-12-22. It took 54 minutes. Both levels passed sign-off (rrc_slice: 29 checks passed; rrc_top: 30 passed). Every own check up to the top's timing views passed, among them flat timing at SS and FF in both modes (setup +24.8 ps at SS, hold +11.3 ps at FF, func mode), the clock tree (each slice copy's mean register arrival +2.6 to +4.4 ps from the top's own at SS, -5.4 to -5.8 ps at FF, limit 10 ps), the slice clock check (within 3 ps) and its bad case, and the slice's views. The comparison of the top's views with flat timing (make model-timing-top) failed, and make stopped there, so the checks after it in make signoff did not run in this build:

.. code-block:: text

   det_llr_ inp     rrc_top   func slow hold  7.4   func typical hold  6.0   func fast hold  4.5
   pins with the largest optimism (view, flat slack in ps)
   func slow hold  det_llr_data[65]             10.4  (118.1, 107.7)
   FAIL: view optimistic by more than 5.0 ps: det_llr_ input rrc_top func slow hold: +7.4 ps
   FAIL: view optimistic by more than 5.0 ps: det_llr_ input rrc_top func typical hold: +6.0 ps
   MODEL TIMING FAIL

Shift mode read the same. Every other group was within 1.8 ps for hold and optimistic by at most 0.6 ps for setup.

Cause
-----

The cause is the one that run record view_timing_01 found on release 1.2, where the group reached 4.2 ps: the view gives each input pin its whole net as one lumped capacitance, and the driver outside is slower into it than into the resistive net in flat timing. The 81 det_llr_ pins lie on the north edge, and the cell that each drives lay 45.6 to 109.2 um of routed wire away in the routed top (75.1 um the median). Every other input group's median was 2.3 to 4.1 um, except the scan_in pins (70.2 um, hold within 1.7 ps). The flow's port buffers came that far from their pins in global placement, 86.7 um on the mean and 143.8 um at most, since a buffer between a pin and its loads has the same wire length wherever it stands on the line between them.

Change
------

flow/rrc_top/port_cells.tcl, after global placement, puts each input port's single buffer or inverter on the core's edge beside its pin for the detailed placer to legalize, and keeps the pin's net from the repairs. Tried alone on the global placement of this build, it moved 483 cells, and every input pin's cell then lay within 2.6 um of its pin.

Not done
--------

The top has not yet been built with the change, so neither the views' comparison nor its effect on hold cells, setup and the clock balance has been measured. make_signoff_15 was started on it and had not ended when this record was written.
