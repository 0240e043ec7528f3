spares-a: first layout with spare groups and revision ties
==========================================================

spares-a ran release 2.1's flow stage by stage, from the working tree just
before commit b27254e, to try the spare groups, the held revision ties, the
clock-tree change that the plan asks for, the fix of the SRAM read-net
detours and the metal-only stage on a full layout before the closing run.
Placement ran with 8 threads, the tree stage with 4, global routing with 6,
and detailed routing, the ECO stage and the GDS with 4. No sign-off run was
made on it apart from the two checks named below. Figures that involve the
SRAMs rest on their typical-only views and are estimates.

Placement
---------

The hook after global placement found 16 revision ties by name, placed them
by the AXI read registers (1809.4, 88.1 um), and made 215 spare groups: 189
on the 90 um lattice where a cell had under 1.5 ns of slack, and 26 more for
the cells still out of reach. The floorplan check on ``3_place.odb`` passed
every item but one:

::

  check_floorplan: ok   16 revision ties held by name, one output each, within 29.8 um
  check_floorplan: ok   215 spare groups (11 in channel blockages), 3440 cells, 36854 um2, 4.8% of the other standard cells' 772761 um2
  check_floorplan: ok   231 held ties, each with a free site on both sides
  check_floorplan: FAIL spare reach: 8 cells beyond reach, {wire25096 216 um} {clock_mux/wire25174 261 um} {clock_mux/wire25175 210 um} {wire25244 215 um}

The 8 cells are buffers that repair added after the groups were made: one in
the channel between the lower fine-delay banks (807.8, 389.0 um), others in
the sparse strip west of the keep-out and south of the coefficient banks,
where global placement had left no cell. The groups now also cover every free
point of the core at the outer reach (commit dea8cbd). On rel-21's placement
that gave 239 groups and a passing check.

Clock tree
----------

The plan asks to take up release 2.0's latest leaf, at the end of a rib of
about 1,360 um, with a repeater on the rib or with the leaf nearer the spine.
Both trees below were built on spares-a's placement and measured by
``scripts/clock_tree_report.tcl`` with placement parasitics (``func_a``,
slow corner):

.. list-table::
   :header-rows: 1

   * - Tree
     - Mean (ns)
     - Skew (ns)
     - Latest sinks
   * - As release 2.0
     - 3.898
     - 0.518
     - ``bank[0]`` and ``bank[2]`` ``clk0`` at 4.206, ``bank[0]``
       port-0 read registers at 4.180
   * - Repeater where the rib turns, for the 36 leaves over 1,200 um of rib
     - 3.929
     - 0.718
     - the same sinks at 4.451

A repeater adds about 0.25 ns to a far leaf, since its own delay is larger
than the wire delay it saves, so it was not kept. With release 2.0's tree on
this placement the late leaf is no longer alone: two SRAM clock pins at the
far west edge arrive with it.

Global routing and after
------------------------

With the gcell row at each SRAM's top edge closed to through wires (commit
b27254e), the report after global routing read:

::

  post_global_route: 719 SRAM pin nets, 0 with guides over 50 um beyond their pins, worst 24.6 um (canceller/delay_buffer/port1_data\[72\])

Global routing ended with no overflow. Repair at global route left a worst
slack of -0.350 ns in the flow's estimate (release 2.0's flow: -0.234 ns),
and the ECO stage changed 5 cells.

The metal-only stage
--------------------

``eco/metal_only.tcl`` with ``eco/trial.tcl`` ran on spares-a's
``6_final.odb`` in 744 s with 4 threads and no sign-off extraction (the
leaves' arrivals estimated from placement). It moved revision bits 0 and 1,
took ``spare_g058``'s nand2 and flop for ``canceller/composite_in/older_valid``
and its nand2, rerouted 12 nets with no router violation, needed no antenna
diode, read the ties back as 0x0202, and found 0 cells added, removed,
resized or moved.

Sign-off's ``frozen`` and ``equiv`` checks on the result, with
``signoff/pcc_trial_80mhz.toml``, gave:

::

  PASS  frozen       3 of 3 items passed, 144 s
  FAIL  equiv        3 of 6 items passed, 166 s
        fail registers: 227 of 6860 registers' next states differ from the synthesised netlist: canceller.composite_in.older_valid, ...
        note: 1 registers of the final netlist have no partner: spare_g058_flop_0

Equivalence pairs a register with the instance of its name first, so it
compared the tied-off flop with the RTL's ``older_valid``, and every register
behind it differed. With the retired flop renamed in a copy of the database,
``equiv`` passed 6 of 6 and ``frozen`` passed, but ``frozen`` then counts the
rename as 1 cell added and 1 removed. The stage now renames the retired flop
``older_valid_retired`` and compares cells under their start names (commit
8268a47). A ``frozen.except`` entry for the two names matched nothing, since
``frozen`` itself passes, and was not kept.
