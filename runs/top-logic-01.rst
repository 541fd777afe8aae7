top-logic-01: function and logic groups of the top on its tree
==============================================================

Before the top is routed, ``signoff run signoff/steppe_tfu.toml -D top_database=... --only function,logic`` ran
every function and logic check of the top on the database of its clock tree and repair (top-cts-02), at commit
039950e. The ``top_database`` variable of the configuration names the database, and the final one is the
default. The database was first written with the tree's 68 branch nets renamed apart from their buffers, which
carried the same names (below).

.. code-block:: text

   PASS  structure    7 of 7 items passed, 47 s
   PASS  bench        16 of 16 items passed, 68 s
   PASS  equiv        6 of 6 items passed, 74 s
   PASS  crossings    9 of 9 items passed, 76 s
   PASS  rtl          6 of 6 items passed, 186 s
   PASS  gatesim      24 of 24 items passed, 207 s
   PASS  mutants      2 of 2 items passed, 369 s

Gate simulation ran all twelve bench runs, the BIST run with its failing memories among them, on the top's
synthesized netlist and on the netlist of the tree's database, from three random starts and from all ones, with
the slices as their RTL. Equivalence proved all 8,294 registers of the two netlists equal, and the netlist equal
to the RTL. Synthesis gives 41,656 cells without buffers and ties, against the size check's 48,000. Coverage
was 99.7% of lines and branches. The top's draw caught 28 of 30 mutants and 20 of 20 in control logic; the two
survivors are a carry-save bit of the normalizer and the inverted clock of a weight capture gate (bench-01).

Faults found on the way
-----------------------

The first attempt stopped in the netlist reader: the tree's stage names each branch net after its branch buffer,
and a Verilog netlist cannot hold a net and a cell of one name.

.. code-block:: text

   ERROR: Cannot add cell `\clkbuf_leaf_10_clk_regs_clock_branch' because a signal with the same name was
   already created

The top's hold stage now renames such nets before the final database. The second attempt failed structure on
81 unread inputs and crossings on entries that named registers without their ``_reg`` suffix. The interface
leaves those inputs unread (the request word's reserved bits 63:17, address bits other than 7:2, HTRANS bit 0,
HBURST and HPROT), so the configuration lists them under ``[[allow]]``, and the crossing entries now name the
registers as the netlist does.
