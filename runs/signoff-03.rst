signoff-03: the slice's sign-off run with the BIST fault tests
==============================================================

Run signoff-02 left six of the slice's own mutants alive, four of them in the BIST, because no bench run saw a
memory fail. The bench now holds a fault package (``tb/tfu_tb_fault_pkg.sv``) that the memory models read: a
fault inverts one bit of one word when a memory reads it back, on every read or only on the nth. The ``bist``
run then runs BIST three times: clean, with two faults (every read of word 37 of bank 0 of set 0 in slice 0,
and only the last March C- read of word 255 of slice 5's weight memory), where it expects ``BIST_FAIL`` and
``BIST_RESULT`` = 0x21, and clean again, where the start must have cleared the failure. Each BIST must also
end between 2,560 and 2,700 cycles after its start (2,571 on the RTL). The bench keeps its twelve runs.

``signoff run signoff/tfu_slice.toml -j 4 --record`` then ran every group again on route-07:

.. code-block:: text

   PASS  gatesim      24 of 24 items passed, 1072 s
   PASS  mutants      2 of 2 items passed, 1112 s
   SIGNOFF PASS tfu_slice: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - signoff-02
     - signoff-03
   * - Mutants caught, all and control
     - 26 of 30, 18 of 20
     - 28 of 30, 19 of 20
   * - Line and branch coverage
     - 99.3%, 99.1%
     - 100%, 100%

Every other figure is as in signoff-02. The top's draw stays at 28 of 30 and 20 of 20.

Three mutants are now caught by the ``bist`` run: a mismatch bit stuck at 0, BIST's first March element taking
two cycles a word, and BIST writing in every cycle of set 0's bank 0. Three survive:

.. code-block:: text

   12  rtl/slice/tfu_weight_store.sv:53: weight_store.write_word[61] stuck at 1
   28  rtl/slice/tfu_multiply_lanes.sv:52: adder_tree.rst_n stuck at 1 in 'if (!rst_n) begin'
   95  rtl/slice/tfu_bist.sv:81: bist.compare_valid stuck at 0

Bits 63:48 of a weight word are stored but read only by BIST, which writes every word before it reads it, so no
port shows mutant 12. Mutant 28 shows only after a slice reset of one cycle, and the top always holds a slice in
reset for at least two. Mutant 95 ends ``bist_busy`` one cycle earlier, in the cycle in which ``bist_fail``
rises, and the top still captures the failure, so only the cycle count moves by one, which the specification
does not fix.
