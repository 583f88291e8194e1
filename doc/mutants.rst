Mutants that the testbench cannot catch
=======================================

The mutants check of ``fpi_top`` draws its mutants from the RTL and runs the top-level testbench on each of them. Two of the drawn mutants change nothing at the ports of ``fpi_top`` under any input, but the proof in the check does not finish on them, so they stand as survivors. The argument for each is given here from the RTL. The draw moves when the RTL gains expressions, and on the RTL of commit 961f57f (stream port stages without port-driven clock gates) these two are mutants 19 and 21, where they were 17 and 19 before. That draw has a third survivor, mutant 18, which the testbench misses and which has no better test yet (below). Two survivors of an earlier draw, 27 and 106 below, are caught by checks in the runs ``test=overlap`` and ``test=joint_reset``, which stay in the testbench.

======  ================================================  ====================================================
Mutant  Change                                            Outcome
======  ================================================  ====================================================
19      ``rtl/fpi_search_top3.sv:41``, bit 10 of the      equivalent at the ports of ``fpi_search`` and
        constant ``a_key[2]`` inverted in                 ``fpi_top``
        ``u_search.u_best.quad[0].u_merge``
21      ``rtl/fpi_slice_products.sv:43``, weight bit 7    equivalent at the ports of ``fpi_top``, and at the
        stuck at 0 in ``plus_two_next`` of the top        ports of ``fpi_slice`` for every weight from 0 to
        digit in ``u_slice1``                             256
27      ``rtl/fpi_slice_bank_enable.sv:15``,              caught by ``test=overlap``
        ``gather_bank[1]`` stuck at 1 in the collision
        term of ``u_slice0``
106     ``rtl/fpi_top_clocking.sv:123``, ``toggled``      caught by ``test=joint_reset``, and no longer in
        stuck at 0                                        the RTL
======  ================================================  ====================================================

Empty place of a quad merge (19)
--------------------------------

In the two quad merges of ``fpi_search_best`` the third place of list a is tied off (``a_valid[2]`` and ``a_distance[2]`` are 0), so ``a_key[2]`` is the constant 2^18, and the mutant makes it 2^18 + 2^10. ``b_key[0]`` is below 2^18 for a valid entry and exactly 2^18 for an empty one, because ``fpi_search_best`` clears the distance of an empty lane. The compare ``b0_before_a2`` therefore changes only when both lanes of pair 1 (lanes 2 and 3) are empty. Third place then takes ``b_entry[0]`` instead of the tied-off ``a_entry[2]``. Both entries have valid 0 and distance 0, and they differ only in the index, which for an empty lane is whatever its index register holds.

The later merges (``u_final`` and the running-three merge of ``fpi_search_merge``) select by key alone. For sorted inputs exactly one select of each place is true, because each select stands for one split of the place between the two lists. The changed entry therefore travels only as an empty candidate, with the valid bits and distances of the design. ``fpi_search_weight`` clears the index of every empty candidate ahead of the output buffer (``result_index[k]`` is masked with ``has_first``, ``has_second`` and ``has_third``), so ``nbr_index0`` to ``nbr_index2`` are equal under both designs, and nothing else reads the index. At the ports of ``fpi_top`` an empty candidate has weight 0 and causes no gather in either design.

Top Booth digit of the weight (21)
----------------------------------

The check names the net after its alias ``g_digit[3].bits[2]``, which is weight bit 7. The mutated netlist holds it at 0 only where it enters ``plus_two_next`` of the top digit ``g_digit[4]``, whose bits are ``{0, weight[8], weight[7]}``. The term ``weight[8] && weight[7]`` becomes 0, and it is 1 in the design only for weights from 384 to 511.

The interface specifies ``req_weight`` of ``fpi_slice`` from 0 to 256. Inside the top every weight that reaches a slice is a weight of the search partition, which the gather scheduler passes on through a one-hot select. ``fpi_search_weight`` produces only values from 0 to 256. Each quotient of its restoring division is ``floor(256 N / S)`` with ``N`` at most ``S``, so it is at most 256, and its bits 7:0 are 0 when bit 8 is set. The third weight is 256 less two quotients whose numerators add up to at most ``S``, and the fixed weights are 85, 86, 128 and 256. The digit registers of ``fpi_slice_products`` load only with ``read_valid``, that is for a granted gather. No weight that a slice multiplies can have bits 8 and 7 both set, so every product is equal under both designs. At the ports of ``fpi_slice`` the mutant shows only for weights outside the specified range, which the testbench cannot apply, because it drives the slices from the top.

Spare entry of a gather request buffer (18)
-------------------------------------------

Mutant 18 holds the clock of the spare entry's gate in the request buffer of slice 2 (``u_gather.g_request[2]``) at 0, so that entry never loads. The spare fills only when a request is pushed while the head waits for the slice's ``req_ready``, and a slice lowers ``req_ready`` only while its gather hold is full, which needs writes that keep winning its banks. The run ``test=overlap`` builds that contention in slice 0 alone, and no run builds it in slice 2, so the mutant survives. It is not equivalent: a request that lands in the spare would be lost. The check still passes its bars (27 of 30). A run that loads features while dense points gather from slice 2 is the test it needs, and it is not written yet, because the testbench already holds the twelve runs that the check allows, so ``test=overlap`` must be widened to every slice.

Checks that catch 27 and 106
----------------------------

Mutant 27 makes every gather of slice 0 lose its macro while a write of group 1 is at the head of the write queue. The results stay correct and only come later. The overlap run sends 40 dense points whose neighbours all sit in slice 0 while the features of far points are still loading, once at each of the four load phases against the group rotation. A write can meet a gather of its own macro at one phase at most, because the four group writes of a point reach the slice on consecutive cycles. At three of the four phases the dense points and result beats must therefore keep exactly the cycles that they take when the same tile is loaded beforehand. The design keeps them at three phases and the mutant at none.

Mutant 106 left a core copy of the divider toggling on its own, where the design corrected the copy from a toggle flop on ``axil_clk``. With ``test_mode`` at 1 every ``clk`` edge is an ``axil_clk`` edge, and the interface then requires ``axil_phase`` at 1 in every cycle, which the mutant's copy broke. The RTL now takes ``axil_phase`` from the divider's own register and keeps no copy, and its ``test_mode`` term stands in the same check. The joint reset run ends with ``test_mode`` at 1 and ``scan_en`` at 0, checks ``axil_phase`` in 32 consecutive cycles and reads two registers at the ``clk`` rate, then returns to function through a joint reset.

The mutants check shows each of these checks failing on its mutant. It names the failing run in ``mutants/mutants.csv``, and ``mutants/runs/NUMBER.log.cmd`` repeats it.

Slice mutants of the ECO revision
---------------------------------

The ECO slice has a testbench of its own, the slice testbench of the ECO revision (``eco/fpi_slice_tb.sv``), and the mutants check of ``fpi_slice_eco`` runs it on each mutant. It catches all 30 mutants drawn over all modules and all 20 drawn in control logic, and two further mutants of the draw were proved equivalent and replaced. The top-level testbench of the ECO revision is the testbench of ``fpi_top_eco``, which tests the four slices as they stand. While it was the ECO slice's bench, with the mutants placed in ``u_slice0``, it caught 22 of the same 30 (73.3%) and 16 of the 20 (80.0%). The mutants that it missed are listed here with the slice testbench's runs that fail on each. The runs not named pass on them.

========  ================================================  ==============================================  ============================
Mutant    Change                                            Needs                                           Failing runs
========  ================================================  ==============================================  ============================
3         ``fpi_slice_bank_enable.sv:20``, ``head_forced``  a forced head meeting a gather on its macro     age, both, queue, random,
          stuck at 0 in ``gather_lost``                                                                     reset
17        ``fpi_slice_bank_enable.sv:18``, ``head_forced``  a forced head meeting a gather on its macro     age, both, queue, random,
          stuck at 0 in ``write_lost``                                                                      reset
102       ``fpi_slice_write_queue.sv:127``, the occupancy   an occupancy of 6                               queue, random, reset
          term of ``head_forced`` stuck at 0
101       ``fpi_slice_gather_hold.sv:26``, ``!issue``       a gather that loses its macro                   age, both, queue, random,
          stuck at 0 in ``push``                                                                            reset
26        ``fpi_slice.sv:207``, ``bank_write[0]`` stuck at  a held gather for macro 0                       age, queue, random, reset
          1 in the held address term of macro 0
91        ``fpi_slice_gather_hold.sv:49``, ``from_next``    two held gathers                                age, both, queue, random,
          of entry 0 stuck at 0                                                                             reset
2, 15     ``fpi_slice_gather_hold.sv:45`` and ``:49``,      three held gathers                              both, queue, random, reset
          loading of entry 2 from an arrival
6, 100    ``fpi_clock_gate.sv:8`` and                       three held gathers                              queue, random, reset
          ``fpi_slice_gather_hold.sv:49``, clock of entry
          2 enabled on idle edges
30        ``fpi_slice_gather_hold.sv:54``, bit 17 of        four held gathers                               queue, random, reset
          entry 3 inverted
21        ``fpi_slice.sv:104``, ``write_ready_seen`` stuck  a write offered while ``wr_ready`` is 0         reset
          at 1 in ``write_accepted``
========  ================================================  ==============================================  ============================

Mutants 91, 100, 101 and 102 are drawn in control logic, the others over all modules. A run is named without its ``test=``, and random stands for both seeds. The failing runs were found by repeating each run on each mutant with the command that the check leaves in ``mutants/runs/NUMBER.log.cmd``.

No slice head is forced through the top. The gathers that the top offers slice ``s`` carry group ``rotation + s``, and the rotation advances on every edge. While ``req_ready`` stays high a slice therefore sees a different group on consecutive edges, and a head write that loses an arbitration wins on the next edge. Its age never passes 1. The four writes of a point reach their slice on consecutive edges and leave it within a few edges, well before the next point's writes arrive at least 12 edges later, so the occupancy never exceeds 4. Without a forced head no gather loses its macro. The gather hold stays empty and ``req_ready`` never falls, which keeps the rotation intact. Every mutant above except 21 changes the slice only with a forced head or a held gather, which the slice testbench's arbitration runs set up.

In the ECO revision ``wr_ready`` is 0 only while the slice is in reset and in the first cycle after it. The occupancy never exceeds 6 at an arbitration and a forced head always leaves the queue, so the claimed entries never reach 8. The slices leave reset two edges after the top's core, and the top offers no write before it has taken a coordinate section, so mutant 21 cannot show through the top. Under the mutant the slice takes every write offered on the edge before as accepted, ready or not. The run ``test=reset`` resets the slice six times in mid-traffic, with writes queued and gathers held. In the first round the offers go on through the reset. In the others a write and a gather are offered from the second edge before the release edge (the first edge at which ``rst_n`` is 1), from the release edge, or from the edge after it. The interface defines a transfer as an edge at which ``valid`` and ``ready`` are both 1, so the testbench's model takes each write on the first edge at which ``wr_ready`` is 1 and expects one ``wr_done`` pulse for it. The mutant also pushes the write that ``wr_ready`` refused, with the stale contents of the input register, and the run fails on a ``wr_done`` pulse that its model does not expect.

Top mutants of the ECO revision
-------------------------------

The mutants check of ``fpi_top_eco`` draws over the ECO revision's RTL and runs its top-level testbench. On the RTL of commit 961f57f it caught 25 of 30 mutants over all modules (83.3%, at least 85%) and 20 of 20 in control logic, so the check fails. Survivors 20 and 21 are the two equivalent mutants of the base draw above. Survivor 1 holds ``push`` of slice 3's gather hold at 0 and survivor 17 holds bit 4 of a slice's head age at 0. Neither can show through the top, because no head is forced there and no gather is held, as the section above argues, and the ECO slice's own testbench reaches both. Survivor 19 is the spare entry of slice 2's gather request buffer, mutant 18 of the base draw. In the ECO revision a slice's ``req_ready`` never falls through the top, so that spare never fills there either.
