grade-a: first 80 MHz layout
============================

grade-a ran the flow from synthesis to GDS at commit d680146 with 8 threads,
with synthesis and every repair at 12.5 ns and release 1.2's flow otherwise
(tree, macros, pins and margins unchanged). It was signed off with
``signoff/pcc_80mhz.toml`` at commit 6c59869 on the same database, without
``--record``. Figures that involve the SRAMs rest on their typical-only views
and are estimates.

.. image:: grade_a.png

Result
------

``SIGNOFF FAIL pcc_80mhz: 27 passed; failed: electrical, record``. Setup and
hold pass in every mode and corner at 80 MHz, so the three failing classes of
release 1.2's database (``runs/grade_r12.rst``) closed by placement and repair
alone, without RTL changes. ``record`` failed only because ``runs/signoff.csv``
had no row for this configuration yet.

.. list-table::
   :header-rows: 1

   * - Mode
     - Setup slow / typical / fast (ns)
     - Hold slow / typical / fast (ns)
   * - ``func_a``
     - +0.110 / +2.679 / +3.675
     - +0.408 / +0.194 / +0.105
   * - ``func_b``
     - +2.223 / +4.778 / +5.770
     - +0.408 / +0.194 / +0.105
   * - ``shift``
     - +6.350 / +8.126 / +8.805
     - +0.218 / +0.131 / +0.060

Worst setup paths at the slow corner in ``func_a``::

   0.110  canceller/delay_buffer/bank[1].sram/macro -> canceller/delay_buffer/bank[1].read_data[3]
   0.304  canceller/lms/group[0] -> core_regs/sample_count[18]
   0.502  resampler/sample_i_odd[5] -> resampler/multiply_i_odd/product[30]

Power was 136.2 mW at the typical corner with the 80 MHz workload, and the
static drop 0.459% (8.26 mV), inside the block's 0.5% share.

What failed
-----------

``electrical`` failed on two nets, in every mode::

   fail slew/func_a/ss_100C_1v60: 18 pins over; worst canceller/centroid_unit/square_imag/_3366_/A 1.164 ns (at most 0.75)
   fail capacitance/func_a/ss_100C_1v60: 1 pins over; worst canceller/delay_buffer/bank[1].sram/macro/dout1[3] 41.81 fF (at most 27.56)

The SRAM output ``dout1[3]`` of ``bank[1]`` leaves the macro's top edge
beside 31 other read pins, and global routing took it 185 um west along the
macro edge and back, with 13 antenna diodes, for a register 25 um away. The
same pin had such a detour in release 1.1's first route-h attempt. This net
is also the worst setup path, the half-cycle stage into the read register,
with 0.110 ns where an undisturbed read pin keeps over 3 ns. The slew misses
are a squarer net in the centroid unit and a reset-buffer net in the register
file with antenna diodes, which the global-route repair had left at the limit
(0.75 ns) and routing pushed over. The flow's ECO stage measured the same
misses on its own extraction, but its repair was off. With repair on, on a
copy of grade-a's routed database (grade-a-eco), it added 5 buffers, resized
20 cells and routed with no violation, and ``PCC_ECO_REPAIR`` is on from the
next run.

The clock report with sign-off's parasitics (``make clock-report``, 80 MHz
constraints) gave a mean insertion delay of 3.610 ns in ``func_a`` (3.427 to
4.029) and 0.602 ns of skew at the slow corner, over the 0.6 ns bar of the
report (sign-off's own ``clocks`` check passed). The tree stage had estimated
3.785 and 0.547 ns, so routing added 0.055 ns of skew here against 0.035 ns on
route-h. ``runs/tree_g80.rst`` gives the tree change made for the next run.
