r04 class 6: surviving mutants and the four-state check
=======================================================

The mutant run of the sign-off command left 8 of 30 mutants alive (26 of 30
killed, 16 of 20 in the control logic). Each survivor was read against the
specification. Two got a new test, and six stay, with the reason below.
The design was not changed. The draw is the same in both runs.

=====================  ====================  ====================
Mutants killed         Before                After
=====================  ====================  ====================
all modules            26 of 30 (86.7%)      27 of 30 (90%)
control logic          16 of 20 (80%)        17 of 20 (85%)
line, branch coverage  100%, 100%            100%, 100%
=====================  ====================  ====================

=====  ===============================================  ======================================
#      Mutant                                           Outcome
=====  ===============================================  ======================================
26     FLITS counter of B, carry into bit 17 inverted   killed by ``counter_carries`` (run
                                                        apb): null flits at full rate on both
                                                        directions up to 2^17, FLITS read at
                                                        2^k - 2, 2^k - 1 and 2^k for k = 4 to 17
107    restore B busy without its access and read       killed by
       terms                                            ``read_behind_forwarded_lookup`` (run
                                                        contention): an unresolved read behind
                                                        a forwarded lookup after idle,
                                                        UNRESOLVED read exactly
3      UNRESOLVED A, bit 19 stuck in the carry of       alive: it shows only after 16,252,928
       bit 24                                           unresolved lookups, 86 to 190 s of
                                                        simulation, and the specification gives
                                                        no way to preset a counter
8      decode A gate enable stuck at 1                  alive: port traces equal to the design's
                                                        in all 12 runs
5      decode A enable register stuck on                alive: one TIME_LOW read completes one
                                                        apb_clk cycle earlier, within the
                                                        specified bound of 16 cycles
90     restore B ``count_pending`` stuck at 0           alive: redundant, its term is already in
                                                        the busy signal; traces equal
104    table A bank 0 read enable ignores the response  alive: extra macro reads whose data no
                                                        output uses; traces equal
106    B's clear request high during reset              alive: the clear lands before anything it
                                                        could clear; traces equal
=====  ===============================================  ======================================

The trace comparisons were simulation runs outside the repository, not
proofs. A check of each regional clock enable against the plan's enable rule
would need the testbench to read signals inside the design, which the
sign-off command's design check does not allow, so mutants 5 and 8 have no
such test. The apb run now takes 2.8 s of the bench's 3.2 s.

Four-state check. Icarus 13 rejects the RTL at every bit or part select
after a variable index into a packed array (276 errors, every language
setting). ``make xcheck`` now simulates the flow's synthesized netlist with
cell models from the kit's Liberty in plain Icarus, in about 16 s. Its
planted faults are RTL copies synthesized onto the kit's RVT cells: an
unreset ``lat_valid``, a reset without clocks, and an unreset APB state
(``apb_state_unreset``), which the earlier check on the Yosys-elaborated
copy had passed because a case default recovered it. All three fail.
