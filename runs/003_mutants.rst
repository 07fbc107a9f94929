.. ============================================================================
.. 003_mutants.rst
.. Mutant runs on the RTL bench
.. ============================================================================

=====================
Run 003: mutant runs
=====================

The sign-off mutant check was run on the RTL with the bench's eleven runs,
``signoff run signoff/thebe_tce.toml --only mutants``. It passed both bars on
every run (26 of 30 over all modules, 14 of 20 in control logic). The first
run, at commit 08172c0, left four survivors. The one that was observable got a
better test, as the following table shows. The other three are listed with
the reason no port-level test reaches them.

==  ================================================  ==========================================================
#   Mutant                                            Outcome
==  ================================================  ==========================================================
2   ``tce_cluster``: ``sum_pass_q`` resets to 1       Survives. A load always sets ``sum_pass_q`` and restarts
                                                      the sums, so the idle value is never read. No test at the
                                                      ports can show it.
15  ``tce_reset_sync``: register reset's second       Caught since commit 921a538. The bench now checks that a
    stage loses its asynchronous clear                reset reaches ``reg_ack`` and ``code_valid`` on the third
                                                      edge after the pin falls, which this mutant delays by one.
93  ``tce_lane``: lane 1 ``magnitude`` green of       Survives. In the mutated netlist the forced clear and the
    paint 0 cleared while out of reset                data load are two non-blocking writes to the same register
                                                      in one cycle, and the simulator keeps the data load, so no
                                                      run can see it. The function it stands for (a lost
                                                      channel term) is covered by every code check.
103 ``tce_search_seq``: ``first_empty`` stuck at 0    Survives. An empty window only occurs when T and H are both
                                                      disabled, and the 3-way select then ignores every T and H
                                                      result, so treating it as a normal window changes no
                                                      output.
==  ================================================  ==========================================================

The same three survivors remained in the CI run at commit f2488f1, with
2 of 2 items passed in 227 s.
