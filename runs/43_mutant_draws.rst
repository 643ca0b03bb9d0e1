=================================
Run 43: two draws of mutants
=================================

Sign-off's mutant check draws 30 mutants over all modules (bar 26) and 20
in control logic (bar 14). Run 32 caught 26 of 30, exactly the bar, with
four survivors. The bench gained tests for each survivor whose effect
reaches a port, and the check was run with its default draw and with
``--seed 2`` on the bench of commit 0cfa0aa (RTL of 8b7d23a, unchanged
since). The counts are given below.

.. table:: Mutants caught

   ======================  ===============  ===============  ===============
   Bench                   Default, all     Default, ctrl    Seed 2, all
   ======================  ===============  ===============  ===============
   run 32 (c67846c)        26 of 30         20 of 20         21 of 30
   stray run added         28 of 30         20 of 20         24 of 30
   dropped run added       28 of 30         20 of 20         26 of 30
   ======================  ===============  ===============  ===============

The second draw's control mutants went from 17 to 19 of 20. The default
draw of run 33 repeated 28 of 30 and 20 of 20. The second draw's report
read::

   86.667 % (at least 85), 26 of 30 caught (0 others proved equivalent)
   95 % (at least 70), 19 of 20 caught (0 others proved equivalent)
   survivor 14 (all): rtl/ctm_read_seq.sv:115: u_addr_gen.u_read_seq.burst[1] inverted in 'read_layout ? {group, burst[1:0]} : {group, 2'b00}'
   survivor 16 (all): rtl/ctm_sync.sv:15: u_regfile.u_sync_lines_cut.q[12] stuck at 0
   survivor 22 (all): rtl/ctm_addr_map.sv:31: the case match for '2'd0: row = {8'd0, page, stored_word[7:4]};' stuck at 1
   survivor 25 (all): rtl/ctm_fifo_clear.sv:127: bit 1 of a constant inverted in 'end else if (write_state_at_read == WRITE_CLEAR) begin'
   survivor 94 (control): rtl/ctm_cmd_queue.sv:172: 'assign moving_same_row = in_move' stuck at 0

The four survivors of run 32 were answered as follows. The Gray decode bit
of SAMPLES_DROPPED is caught by an overflow of 1,194 samples, whose Gray
count sets bits 0 to 7. The strip-side reset synchronizer of the mux is
caught by the release edge check in reset_ing. The same-row bank compare
bit 3 and the wide gate's test enable stuck at 0 survive. The first needs
a read to wait about 510 cycles in the queue while the interlock binds,
and the second is unobservable in every defined mode. The second draw's
survivors need N = 2048 from line 256 on (about 11 s more bench time),
4,096 cut lines (about 23 s), or a second rst_ing_n at the end of the
clear handshake, or change only the order of bursts at the DFI, which the
scheduler may choose. The specification (Section 7.4) lists each with its
reason.

The eleven bench runs took 31.99 s together on a loaded machine (38.53 s
before the last changes, and 37 to 46 s at run 32).
