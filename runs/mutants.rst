Mutant survivors: equivalence proofs
====================================

The sign-off's mutant check catches 30 of 30 drawn mutants and 18 of 20 in control logic, first on the RTL of ``run7`` and again on the current RTL of commit ``bb36ef0`` (in its CI run).
The same two control mutants survive each time, in ``run7``'s final sign-off, in a later run of the lock, design, bench and mutant checks alone, and in the function checks of CI on ``bb36ef0``.
The sign-off tries to prove a survivor harmless on the whole design, but for these two its proof ended without an answer (both proof logs are empty).
We proved each of them equivalent to the original with a formal check of our own, so no bench of the top can catch them.

.. list-table::
   :header-rows: 1

   * - sign-off number
     - place
     - change
     - proved on
     - result
   * - 101
     - ``rtl/dsrx_syndrome_gearbox.sv:196``, ``u_syndrome.u_gearbox.span``
     - bit 0 inverted on the hold input of the counter's saturation mux
     - ``dsrx_syndrome_gearbox``
     - equivalent
   * - 104
     - ``rtl/dsrx_crc32_fcs.sv:172``, ``u_mgmt.u_fcs.last``
     - stuck at 1 on the D input of ``last_q``
     - ``dsrx_mgmt``
     - equivalent

Why they change nothing
-----------------------

The span counter stops at 31.
The mutant inverts bit 0 only where the count is held, so once the count reaches 31 it alternates between 30 and 31.
The count is read only by ``span_ok``, which is true at 26 and 27 alone, and a start sets it to 1 in both designs.
Bit 1 of the same input gives 31, 29, 30, 31 and is equivalent as well (proved the same way, no case kept).
Bit 2 turns 31 into 27, which is a good span, so that one can be seen.

With ``last`` stuck at 1, the FCS unit raises ``fcs_good`` whenever the residual is zero, also in cycles without an end of frame.
At the unit's own port this can be seen, and a proof run on ``dsrx_crc32_fcs`` alone found a difference at step 3.
``dsrx_mgmt`` reads ``fcs_good`` only two cycles after the frame tracker reports an end on a terminate character, in ``commit`` and in the MPCP step.
That terminate always lies in a lane that the FCS unit feeds, so ``last`` is already 1 there, and the mutant changes nothing that ``dsrx_mgmt`` passes on.

How the proof is made
---------------------

``scripts/mutants/prove.sh`` takes a case file (``tests/formal/*.mutant``) that names the unit, the cell to mutate, the change and a time limit.
It reads the unit from the files of ``design.json`` with ``read_slang`` and the sign-off's clean-up passes, and flattens it.
Yosys's ``mutate`` pass then makes the mutated copy from that netlist, on the same cell, pin and bit as the sign-off's list, so no mutated RTL is kept.
A miter of the two copies asserts that every output agrees, and ``sby`` proves it with ``abc scorr -F 2; pdr``, signal correspondence by induction over two frames and then ``pdr``.
With induction over one frame, ``pdr`` on ``fcs_last`` ran past the 1,200 s limit once the held management read took its register from the frame's slot fields (commit ``cb25e46``), where it had taken 38 s on the RTL before.
The script fails when the proof fails, times out or crashes, when the target selects other than one cell, and when Yosys applies no mutation.

A few points of the model need stating:

* Every flop and memory bit starts at zero in both copies, as in the sign-off's own proof. The resets are inputs and can be asserted in any cycle.
* The clock gates use our model ``tests/models/sg13g2_slgcp_1.v``, and ``formalff -declockgate`` turns each gate into an enable on its flops, so the proof runs on one clock.
* In ``dsrx_mgmt`` the LLID filter with its SRAM macros, the register file and the MPCP timer are cut out. Their inputs become outputs that must agree, and their outputs become inputs that both copies share. A cut-out part that sees the same inputs in both copies answers alike, so the result holds for the whole unit. Without the cut, on the 5,623 flops of both copies, ``pdr`` alone ran for 15 minutes and signal correspondence with ``pdr`` for 4 minutes, both without an answer.

Results
-------

``make mutants-formal`` (``mk/mutants.mk``) runs both cases. The figures below are from its run on commit ``7f405b4``, beside a layout run at 12 threads.

.. list-table::
   :header-rows: 1

   * - case
     - unit
     - flops, both copies
     - result
     - sby time
   * - ``span_bit0``
     - ``dsrx_syndrome_gearbox``
     - 572
     - proved
     - 1 s
   * - ``fcs_last``
     - ``dsrx_mgmt``
     - 4,010
     - proved
     - 116 s

::

    mutants: span_bit0, dsrx_syndrome_gearbox
    Add input inverter at gate.$procmux$5.A[0].
    engine_0: Property proved.  Time =     0.01 sec
    summary: engine_0 (abc pdr) returned PASS
    DONE (PASS, rc=0)
    mutants: fcs_last, dsrx_mgmt
    Add input constant 1 at gate.$driver$u_fcs.last_q.D[0].
    engine_0: Property proved.  Time =     0.43 sec
    summary: engine_0 (abc pdr) returned PASS
    DONE (PASS, rc=0)
    mutants: fcs_last PASS, the mutated dsrx_mgmt equals the original at every port and cut-out pin

Bad inputs
----------

Two mutants that can be seen are kept in ``tests/cases``, one for each unit, and both make the check fail:

::

    make mutants-formal MUTANT_CASES=tests/cases/mutant_span_bit2.mutant
    engine_0: Output 0 of miter "model/design_aiger" was asserted in frame 33.  Time =     1.18 sec
    summary:   failed assertion miter._witness_.assert_auto_miter_cc_273_create_miter_equiv_409 at  step 33
    mutants: mutant_span_bit2 FAIL, sby ended with status 2 and verdict 'FAIL'

    make mutants-formal MUTANT_CASES=tests/cases/mutant_fcs_good.mutant
    engine_0: Output 0 of miter "model/design_aiger" was asserted in frame 4.  Time =    30.99 sec
    summary:   failed assertion miter._witness_.assert_auto_miter_cc_273_create_miter_equiv_5523 at  step 4
    mutants: mutant_fcs_good FAIL, sby ended with status 2 and verdict 'FAIL'

In the first trace the count saturates at step 31 and reads 27 in the mutant at step 32, so ``chunk_ok`` differs at step 33.
In the second, ``fcs_good`` held at 1 lets ``commit`` write the register file at step 4.
The ``fcs_last`` case run with a 25 s time limit ended as ``TIMEOUT`` and the check failed as well.

What is not covered
-------------------

The sign-off still lists both as survivors, since its own proof runs on the whole design with a short limit, and its configuration was not changed.
The proofs start from all zeros in both copies, not from any pair of equal states.
The clock-gate model is our own and is not checked against the kit's cell here.
The proofs use the RTL as Yosys reads it, without delays or assertions.
