Mutants that the testbench cannot catch
=======================================

The mutants check of ``fpi_top`` draws its mutants from the RTL and runs the top-level testbench on each of them. Two of the drawn mutants change nothing at the ports of ``fpi_top`` under any input, but the proof in the check does not finish on them, so they stand as survivors. The argument for each is given here from the RTL. The draw moves when the RTL gains expressions, and on the RTL of commit 961f57f (stream port stages without port-driven clock gates) these two are mutants 19 and 21, where they were 17 and 19 before. Mutant 18 of that draw survived as well, because no run filled the spare entry of a gather request buffer, and the run ``test=overlap`` now catches it (below). Two survivors of an earlier draw, 27 and 106 below, are caught by checks in the runs ``test=overlap`` and ``test=joint_reset``, which stay in the testbench.

======  ================================================  ====================================================
Mutant  Change                                            Outcome
======  ================================================  ====================================================
19      ``rtl/fpi_search_top3.sv:41``, bit 10 of the      equivalent at the ports of ``fpi_search`` and
        constant ``a_key[2]`` inverted in                 ``fpi_top``
        ``u_search.u_best.quad[0].u_merge``
21      ``rtl/fpi_slice_products.sv:43``, weight bit 7    equivalent at the ports of ``fpi_top``, and at the
        stuck at 0 in ``plus_two_next`` of the top        ports of ``fpi_slice`` for every weight from 0 to
        digit in ``u_slice1``                             256
18      ``rtl/fpi_clock_gate.sv:8``, clock of the spare   caught by ``test=overlap``
        entry's gate stuck at 0 in
        ``u_gather.g_request[2].u_buffer``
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

Mutant 18 holds the clock of the spare entry's gate in the request buffer of slice 2 (``u_gather.g_request[2]``) at 0, so that entry never loads. A request that the top pushes while the head waits for ``req_ready`` goes to the spare entry, and under the mutant the stale contents of that entry reach the slice in its place. The top pushes behind a waiting head only when a slice lowers ``req_ready`` in a cycle in which the top issues to it. A slice lowers ``req_ready`` when the gathers that it will hold, with one more for a raised ready, fill the four entries of its gather hold, and in the base revision a gather is held only when the head write takes its macro.

Writes that reach a slice on consecutive cycles do not get that far. The top offers slice ``s`` group ``rotation + s``, and the four writes of a point come in group order, so after the first held gather the oldest held one is a group behind the head write, and the hold keeps one gather. Writes on every other cycle fill the hold to three, but a slice has six gather credits, so each cycle without a grant takes away the issue four cycles later, and with that spacing the top's buffer is empty in the cycle in which ``req_ready`` falls. The slice 0 check of the overlap run (below) loads at full rate, and its hold never passed one gather.

The overlap run therefore ends with one tile for each slice. As in the slice 0 check, the targets sit at every fourth index from the slice's own, 40 dense points see only the targets, and 160 far points load while the gathers run. The feature section leaves an idle cycle after each beat of groups 1 and 2, so a slice takes the writes of a point on cycles 0, 1, 3 and 5. Every round of 16 feature beats takes one cycle more than the one before, so these writes meet the group rotation at each of the four phases in turn. At one phase the first write takes the macro of an arriving gather, the third and fourth take the macros of the oldest held gathers, and the hold reaches three. The slice then lowers ``req_ready`` in the cycle in which the top issues behind the request that has just reached the head, and that request waits in the spare entry. The results are compared with the reference model as in every run, and the run fails if a tile's feature section ends before its last result. The run grew from 34,076 to 42,106 cycles.

In a simulation of the run with a probe bound to ``fpi_top_gather`` and ``fpi_slice``, which is not kept in the repository, 5, 4, 5 and 4 requests waited in the spare entries of slices 0 to 3, and no hold held more than three gathers. With mutant 18 applied by hand to a copy of the RTL the run fails on five result beats of slice 2's tile, the first of them::

  BENCH FAIL 36649067 ns cycle 39072: result beat 6268 group 0: expected last 0 tag 03 data 473a22cdfee5cc57d33519d8af144d14, seen last 0 tag 03 data 21f3b38fdb8e15b829295f466bd999e6 (neighbours 3: 50/147 46/64 18/45)

The mutants check (``signoff run signoff/fpi_top.toml --only mutants``) gives these figures. Both checkouts hold the RTL of commit 961f57f, so the draw is the same.

===============================  =====================  ==================  ==============
Checkout                         Caught over all        Caught in control   Survivors
===============================  =====================  ==================  ==============
commit 3810cab                   27 of 30 (90.0%)       20 of 20            18, 19, 21
commit 5ea612b                   28 of 30 (93.3%)       20 of 20            19, 21
===============================  =====================  ==================  ==============

On commit 5ea612b the check names ``test=overlap`` as the run that fails on mutant 18. Mutant 10 was proved equivalent and replaced in both runs.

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

The mutants check of ``fpi_top_eco`` draws over the ECO revision's RTL and runs its top-level testbench. On the RTL of commit 961f57f it caught 25 of 30 mutants over all modules (83.3%, at least 85%), so the check fails, and 17 of 20 in control logic (85.0%, at least 70%). The checkout of commit 7be50c7, whose overlap run catches mutant 18 in the base revision, gave the same figures and survivors (``signoff run signoff/fpi_top_eco.toml --only mutants``).

=========  ==========================================================  ===========================================
Survivor   Change                                                      Needs
=========  ==========================================================  ===========================================
1          ``push`` of slice 3's gather hold stuck at 0                a held gather
17         bit 4 of slice 1's head age stuck at 0                      a head that loses 16 times in a row
19         the spare entry of slice 2's gather request buffer,         ``req_ready`` low while a request waits
           mutant 18 of the base draw
20, 21     the two equivalent mutants of the base draw above           nothing, equivalent
90         ``write_ready_seen`` of slice 2 stuck at 1                  a write offered while ``wr_ready`` is 0
105        slot 0 of slice 3's write queue loaded on every edge        a write that waits two edges in slot 0
108        ``collision`` of slice 2 inverted in ``gather_lost``        a forced head
=========  ==========================================================  ===========================================

Survivors 90, 105 and 108 are drawn in control logic, the others over all modules. Survivor 105 loads slot 0 on every edge on which the queue holds a write. None of them can show through the top, and a wider overlap run cannot change that. In the ECO revision a gather loses its macro only to a forced head, so without one the slice holds no gather, ``req_ready`` stays high and no request buffer uses its spare entry. The groups that the top offers a slice follow the edge count, so two gathers on consecutive edges never share a macro, and a head write never loses two arbitrations in a row. Its age never passes 1. The writes to a slice come in group order across its points, so the head's group advances by one with each performed write while the offered group advances by one on every edge. After a lost arbitration the two groups meet again only after at least three edges without a performed write, and since at most one write arrives on an edge, the queue has emptied by then. It therefore never holds six writes. Gathers kept on one macro do not help either, because a slice is offered that macro's group on every fourth edge only, and the head wins on the three edges between. Survivor 90 is the ECO slice's mutant 21 of the section above, which cannot show through the top for the reason given there.

The widened overlap run passes on the ECO revision and grew there from 35,250 to 44,080 cycles. In a simulation of it with a probe bound to the write queues, which is not kept in the repository, no head age passed 1, no occupancy passed 2 and no head was forced. The ECO slice's own testbench reaches survivors 1 and 17 (*Slice mutants of the ECO revision*).
