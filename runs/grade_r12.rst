Release 1.2 timed at 80 MHz
===========================

Release 1.2's routed database (eco-d, commit f9cb9b4) was timed at the slow
corner (ss, 1.60 V, 100 C) with sign-off's extracted parasitics from eco-d and
the 80 MHz grade's constraints of each mode (``clk_a`` 12.5 ns, ``aclk``
25.0 ns), by ``scripts/failing_paths.tcl`` at commit d680146 plus the SRAM
read-stage report added after it. The layout is release 1.2's
(``runs/eco_d.png``). Figures that involve the SRAMs rest on their
typical-only view and are estimates.

Failing endpoints
-----------------

Only ``func_a`` fails. ``func_b`` and ``shift`` have no failing endpoint,
since neither times a path on ``clk_a`` at its full period.

.. list-table::
   :header-rows: 1

   * - Class
     - Endpoints
     - Worst slack (ns)
     - Worst path
   * - LMS to ``SAMPLE_COUNT``
     - 4
     - -0.272
     - ``canceller/lms/group[1]`` to ``core_regs/sample_count[25]``
   * - Filter pass index
     - 1
     - -0.010
     - ``canceller/lms/state[2]`` to ``canceller/filter/pass_index[28]``
   * - Filter tap update
     - 1
     - -0.009
     - ``canceller/lms/group[1]`` to ``canceller/filter/quad[0].tap[2].value[9]``

Total negative slack is -0.459 ns over 6 endpoints. The plan expected the
full-cycle stage after the bank-side read registers to fail as well, but it
does not in this layout. Its worst path ends in an LMS multiplier product
register with +0.494 ns, and the half-cycle stage into the read registers has
+3.650 ns in ``func_a``::

   failing_paths: 448 SRAM output pins reach 332 read registers
   failing_paths: SRAM read, first stage (SRAM output to read register)
   canceller/delay_buffer/bank[1].read_data[13]$_DFFE_PP_/D (sky130_fd_sc_hd__sedfxbp_2)   14.800   11.149    3.650 (MET)
   failing_paths: SRAM read, second stage (read register onward)
   canceller/lms/lane[0].mac/mult_iq/product[24]$_DFF_P_/D (sky130_fd_sc_hd__sdfxtp_1)   14.935   14.442    0.494 (MET)

Cause
-----

All three classes start at the LMS group and state registers and share one
strobe. The filter's ``sample_consume`` and the composite input's
``sample_taken`` arrive 5.5 ns after the clock, after the LMS, centroid and
filter logic. The strobe then crosses from the composite input to the
register file through three buffers of 0.45 to 0.62 ns each, on nets of 0.1
to 0.13 pF. In the register file it enters the sample counter's increment as
the carry into a 32-bit ripple chain of NAND and NOR gates, about 4 ns long
to bit 25::

   canceller/composite_in/_296_/Y (sky130_fd_sc_hd__nor2_8)      9.144
   place13746/X (sky130_fd_sc_hd__buf_4)                         9.717
   place13745/X (sky130_fd_sc_hd__buf_6)                        10.317
   core_regs/place13743/X (sky130_fd_sc_hd__buf_4)              10.932
   core_regs/_1883_/Y (sky130_fd_sc_hd__nand2_2)                11.195
   ...
   core_regs/sample_count[25]$_DFFE_PN0P_/D                     15.223
   slack (VIOLATED)                                             -0.272

The pass index takes the same strobe back to the filter (1.4 ns of buffers)
and through 4.4 ns of the index update, and the tap update fans the LMS
group decode out to the tap registers through 4 ns of buffer chains. The
output counter has the same ripple chain, but it starts at a register
(``resampler/out_valid``) and does not fail.

Synthesis with the 12.5 ns target gave a netlist equal to release 1.2's
patched synthesis, apart from source paths (102,526 cells), because the flow
uses ABC's area script, which does not read the period. The fixes therefore
lie in placement and repair, and, for the counter, in how the increment is
built.
