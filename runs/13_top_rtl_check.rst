==================================
mha_top: RTL against its netlist
==================================

The sign-off's ``rtl`` check failed on the routed top of 102824b with 1,439
registers and 406 macro inputs that differed or had no partner. We traced it on
a synthesized netlist with its flops swapped to scan flops, because no routed top
of the present RTL exists. The flow files are those of 5937efa, with the head
views of its placed-head build.

Two causes
==========

Yosys made memories of three small unpacked arrays of flops
(``u_snoop_table.pending``, ``u_pipe.p3_sharer_busy`` and
``u_mc_portN.read_queue``) and merged their write ports into wide words. The
netlist then named a flop by its wide word (``pending[1][31]`` is entry 15, bit
3), and the check paired it with the wrong RTL flop. These arrays are now packed,
and ``pending`` is one flat vector of 4 bits a slot, because Icarus rejects a bit
write into a packed 2-D array.

The RTL also held 51 flops that always equal another flop. Synthesis merges such
a pair into one flop, and the one it drops has no partner, so every register that
reads it was reported as differing. We now keep one flop of each pair:

==================================================  ==========================================
dropped                                             read instead
==================================================  ==========================================
``u_pipe.p4_drop_id``                               ``commit_id``, loaded at every P3
``u_mc_portN.c_id``                                 ``free_id``, loaded from ``b_id`` every cycle
``u_pipe.expect_live[0]``                           ``expect_valid[0]``, because a grant starts live
``p2_id[0]``, ``p3_id[0]``, ``commit_id[0]``        the set's bit 0, which is the ID's bank bit
``g_slot[*].stored[1]``, ``write_ready_id[0]``      the stored entry's bit 0, for the same reason
``snoop_push_bitag[5:0]``                           ``commit_entry[5:0]``, since a snoop's hazard set is the request's
``p4_hazard_data[1..3][34]``                        one ``p4_set_msb``, common to every way written
==================================================  ==========================================

Results
=======

The 36 registers that still differed after the first fix (``p1_valid``,
``expect_valid``, ``u_grant.sent`` and ``u_ids.bank_count``) all have
``expect_valid[0]``'s merged twin or ``p4_drop_id`` in their cones, and none
differs now. Every point is proved, so no random run was needed::

    PASS  rtl          6 of 6 items passed, 455 s

=================================  =====================  ==================  ==================
figure                             routed top, 102824b    arrays packed       both fixes
=================================  =====================  ==================  ==================
registers that differ              1,439 of 13,841        519 of 13,922       0 of 13,920
macro inputs that differ           406 of 5,264           2 of 5,264          0 of 5,264
RTL registers with no partner      131                    48                  0
synthesized cells, all             56,020 (5937efa)       55,306              55,523
without buffers and ties           50,275                 49,640              49,886
=================================  =====================  ==================  ==================

Cells are the flow's ``synth_stat`` with every ``BUF*`` and ``TIE*`` cell taken
out for the last row. The flop count is 14,060 in every netlist, since synthesis
had already merged the pairs. The bench (11 runs) and coverage (100% of lines and
branches) pass on the new RTL, and so does ``scripts/reset_x_check.sh``. The
mutants check still catches 26 of 30 and 18 of 20 in control, with the six
survivors traced in the record "mha_head: gate-level runs and surviving mutants".

The check has not been run on a routed top of this RTL, and its netlist was
synthesized before three comments of the RTL were reworded. The new RTL was not
proved equal to the old one. The evidence that the cycle behaviour is unchanged is
the bench, and the flop count, which stays at 14,060 because synthesis had already
merged each removed flop with the one that is now read.
