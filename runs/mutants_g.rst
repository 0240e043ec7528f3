mutants-g: the five surviving mutants after the RTL freeze changes
==================================================================

Sign-off's mutants check on the frozen RTL (``signoff run signoff/pcc.toml
--only mutants -j 4``) caught 28 of 30 mutants of the whole draw and 17 of 20
in control logic, which passes the 85% bar. Five mutants survived. Each was
worked through against the specification, and two bench checks were added on
the way (an address-decode sweep on ``clk_b`` in the ``mode_b`` run, and a
read in every ``aclk`` cycle around the release of ``core_rst_n`` in the
``resets`` run). Both pass on the design and were seen to fail on a copy with
the decode ignoring address bit 10 and on one with a wrong ``LMS_MU_SHIFT``
reset value. Neither catches any of the five, and the mutants run after them
gave the same 28 of 30.

.. list-table::
   :header-rows: 1

   * - Mutant
     - Verdict
     - Reason
   * - 4, ``pcc_lms.v:275``, ``capture_on`` set in every armed cycle
     - equivalent
     - The extra captures fall only while the engine waits for its first
       sample, which resets the capture count, and the block then writes all
       512 addresses before any is read.
   * - 5, ``pcc_cdc_handshake.v:77``, ``held_address[10]`` inverted
     - equivalent with the specified clocks
     - The inverted bit toggles on every ``aclk`` edge, and the receiver
       always takes it exactly one ``aclk`` edge after the load, when it is
       right again (26.7 to 50 ns after the toggle, against a 26.67 ns
       period). A hand-made copy passed ``mode_b``, ``resets`` and ``axi``.
   * - 94, ``pcc_filter.v:265``, ``change_ready`` never reset
     - equivalent
     - Its only reader also needs ``setting_valid``, which the reset clears,
       and the first edge that can raise that also loads ``change_ready``.
   * - 96, ``pcc_cdc_handshake.v:77``, ``sender_up`` never reset
     - seen at the ports as latency only
     - A read started one ``aclk`` cycle before the release of ``core_rst_n``
       takes 15 ``aclk`` cycles on the design and 14 on the mutant, with the
       same response and data. The specification lets such an access wait in
       the handshake, so no bench check can fix the 15.
   * - 109, ``pcc_lms.v:116``, ``e_fetch`` without ``state == READ``
     - equivalent
     - Outside a read sweep the read step is parked, except after an
       abandoned sweep, and the next sweep clears the gradient before its
       first product.

The hand copies of mutants 4, 94 and 109 were not simulated. Their verdicts
rest on the reasoning above and on their survival in the mutants run.
