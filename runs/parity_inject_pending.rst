Parity inject written while an entry write waits
================================================

CONFIG[2:1] selects the parity bits that the next entry write inverts, and the inject is cleared by that write (Martos-TLB interface, APB slave). The write samples the inject when it is decoded (Martos-TLB specification, Decisions), so an inject written after the decode belongs to the next entry write. On the RTL of commit 58129cd the sample was taken at the decode, but the clear came one edge after the write reached the arrays. An entry write held behind an invalidation therefore erased any inject written while it waited, and the next entry was written with good parity.

The ``parity`` run now ends with ``inject_behind_invalidation``, counted in ``clk`` edges from the acceptance of a fabric invalidation by ID (edge 0), which holds both banks until its last clear:

#. CONFIG is written to 0x5 (inject 2, data half), and MAS0 to MAS7 describe way 7 of set 0x4E.
#. The entry write is accepted at edge 3 and decoded at edge 4, where it takes inject 2. CONFIG then reads 0x1.
#. CONFIG is written to 0x7 (inject 3) and read back as 0x7. The write ends by edge 121, while the entry write still waits.
#. The entry write is answered at edge 263 and CONFIG must still read 0x7.
#. A variable-size write with TSIZE 12 ends in an error and must leave CONFIG at 0x7.
#. A write of way 0 of set 0x4F with V clear takes inject 3, and CONFIG reads 0x1.
#. A lookup of the page in set 0x4E misses on the bad data half, and a lookup of an unmapped page in set 0x4F misses on the bad tag half of way 0. Each must raise ``exc_parity`` once with its miss response and be counted and logged (PARITY_LOG 0x80002707, then 0x80102700).

The reference model takes the inject when it executes an entry write at acceptance, one edge ahead of the decode, and leaves it for a write that ends in an error. The testbench reads CONFIG against the model at every step.

Failing run
-----------

On the RTL of commit 58129cd with the new testbench, ``signoff run signoff/martos_tlb.toml --only design,bench -j 4`` failed the ``parity`` run, and ``scripts/bench_sizes 12 24`` failed it at both sizes with the same first line::

   107305.0 ns, cycle 100098: ERROR APB 004 reads 00000005, expected 00000001
   parity inject behind an invalidation by ID: entry write accepted at edge 3, CONFIG 7 written by edge 121, answered at edge 263
   107585.0 ns, cycle 100359: ERROR APB 004 reads 00000001, expected 00000007
   107675.0 ns, cycle 100443: ERROR APB 004 reads 00000001, expected 00000007
   108034.6 ns, cycle 100779: ERROR a miss response that found a parity error came without exc_parity
   108105.0 ns, cycle 100844: ERROR APB 010 reads 80002707, expected 80102700
   108165.0 ns, cycle 100900: ERROR APB 014 reads 00000001, expected 00000002
   108285.0 ns, cycle 101012: ERROR the miss that read the bad tag half of set 4F way 0 did not raise exc_parity once
   BENCH FAIL

The bad data half of way 7 was found on both RTL versions, because inject 2 was sampled before the clear.

Fix
---

``assist_registers`` raises ``parity_inject_taken`` at the edge that decodes an entry write, unless the write ends in an error, and ``apb_slave`` still lets a CONFIG write at the same edge win. With the error term removed from that pulse in a scratch copy, the ``parity`` run failed at the variable-size write that ends in an error (``ERROR APB 004 reads 00000001, expected 00000007``), so that part of the rule is covered too.

.. list-table::
   :header-rows: 1

   * - Check
     - Commit 58129cd
     - Mended RTL
   * - CONFIG while the entry write waits
     - 0x5
     - 0x1
   * - CONFIG after the entry write is answered
     - 0x1
     - 0x7
   * - CONFIG after the write that ends in an error
     - 0x1
     - 0x7
   * - CONFIG after the write of set 0x4F
     - 0x1
     - 0x1
   * - lookup in set 0x4F
     - miss, no ``exc_parity``, PARITY_COUNT 1
     - miss with ``exc_parity``, PARITY_COUNT 2, PARITY_LOG 0x80102700
   * - ``parity`` run at 12 and 24 entries, 1.0718 ns
     - BENCH FAIL, 7 errors
     - BENCH PASS

Results
-------

Every run used the 1.0718 ns ``clk`` period. On the mended RTL all twelve bench runs passed at 24 entries (``signoff/martos_tlb.toml``) and through ``scripts/bench_sizes 12 24`` at 12 and 24 entries, each with the verdict SIGNOFF PARTIAL. The bench took 27 to 30 s, Verilator build included. ``signoff run signoff/martos_tlb.toml --only design,bench,mutants,coverage -j 6`` took 146 s:

.. list-table::
   :header-rows: 1

   * - Figure
     - Bar
     - Before
     - Now
   * - lines
     - 90%
     - 99.8% (1001 of 1003)
     - 99.8% (995 of 997)
   * - branches
     - 90%
     - 98.4% (421 of 428)
     - 98.8% (421 of 426)
   * - mutants, all
     - 26 of 30
     - 30 of 30
     - 30 of 30
   * - mutants, control
     - 14 of 20
     - 19 of 20
     - 19 of 20

The RTL change removed six lines and two branches. The control survivor is still ``~compare_tag_as`` stuck at 0, which ``make formal`` proves equivalent.

Not checked
-----------

Mutants and coverage were not run at 12 entries or on the RTL of commit 58129cd, and gate-level simulation was not run. The ``clk`` period of 0.9376 ns was not run. A CONFIG write that lands at the edge of an entry write's decode, where the CONFIG value must stay pending, is not placed by the testbench, because the edge at which a CONFIG write lands is known only from the search of the CONFIG enable sweep. The model takes the inject at acceptance and sets the CONFIG value when the APB write ends, so it cannot judge an entry write accepted while a CONFIG write crosses to ``clk``.
