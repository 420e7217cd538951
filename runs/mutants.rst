====================================
Mutant survivors of the frozen RTL
====================================

The mutant group of the sign-off (``make mutants``, ``-j 4``) was run on the
RTL at freeze (commit 8667147) with the testbench of commit deffaf4. It
caught 28 of 30 drawn mutants and 20 of 20 control mutants, with these two
survivors::

    note: survivor 6 (all): rtl/admit.sv:402: u_admit.u_m2_gate.enable stuck at 1
          in 'm2_valid && m2_framing_error && advance', in the logic of u_admit.count_framing
    note: survivor 15 (all): rtl/frag_reasm.sv:273: u_admit.m1_beat[204] stuck at 1
          in 'm1_valid && m1_beat.fragment', in the logic of u_context_table.m1_first

The RTL was not changed. Mutant 6 is now caught by a new case of the errors
run, and mutant 15 is equivalent, as argued in section 2.

1 Mutant 6: framing counter enable
==================================

The mutant drops the advance term from the event of the framing_error
counter, so the counter counts once for every cycle in which a beat with a
framing fault stands in the decision stage, instead of once for the beat.
The difference shows only when such a beat is held there. No run held one,
because the three beats that can carry a fault into the decision stage are
held only in narrow cases: a first beat without in_eop while it waits for the
output, a slot or pages, a cut-through data beat that ends its fragment
wrongly while the credit count is zero, and a command without in_eop while a
stored fragment or marker is queued or read. A host stall does not hold a
command in the decision stage, since the command waits for its credits in P,
ahead of the counter's event.

The interface specification states that every framing case adds exactly one
to framing_error (section 4.2), and that a command waits in the decision
stage until no stored fragment or marker is queued or read (section 7.4).
The errors run now drives that case. A fragment of 1,480 bytes at offset 10
is stored, and the fragment at offset 0 is cut through, so the stored one is
granted and read out. Once two of its 93 beats have left, a counter read of
framing_error with in_eop low and one tail beat is sent. The run checks that
the response leaves after the last spliced beat, and that framing_error,
read again once the block is idle, has moved by exactly one. The model also
checks both values read.

With the mutation made by hand in a copy of ``rtl/admit.sv`` (``&& advance``
replaced by ``&& 1'b1`` on line 402), the errors run fails in Verilator and
in the simulator with the same lines::

    framing case at edge 8441: a command without in_eop held behind a splice
    BENCH FAIL edge 8657: register 16 reads 97, expected 11 to 12
    BENCH FAIL edge 8696: register 16 reads 98, expected 12
    BENCH FAIL edge 8728: framing case: framing_error moved by 87 for one command without in_eop

The command waited 86 cycles in the decision stage. With the real RTL the
run passes in both. The sign-off's own mutant 6 fails in the same run, at
the same edges. The case lengthens the errors run from 9,036 to 9,323 edges.
No other run changed.

2 Mutant 15: command beats at the match
=======================================

The mutant raises m1_first for a command in M1, which is the only beat with
first set and fragment clear. The context table then registers the match of
the command's in_key and its lookup flag, so that while the command stands
in M2 the table can report a hit and m2_target_onehot can name an entry.
Every use of the lookup in admit (alloc, exp_write, complete, abort_request,
touch, store_valid, stale_wait, claim, the frag_* and st_* loads) is
qualified by first_beat, which is low for a command, and the scoreboard's
own_mask is qualified by own_valid, which is low behind a command. The only
other effect is load_here on the lowest free slot of that entry, which
reloads the fields of a slot whose valid bit is low. No logic reads those
fields while valid is low, because slot_match, slot_ready, the grant and
the duplicate compare all include it. A store reloads the fields at the
same edge at which valid rises, and written stays low for at least one
further cycle, by which time the slot's offset compare (known) has been
taken again from the new fields. Every first beat in M2 already reloads the
free slot whether or not it is stored, so the fields were arbitrary before
the mutant as well. No reachable state therefore makes a port differ, and
mutant 15 is equivalent. The sign-off's proof did not finish within its
time, so the mutant is still reported as a survivor.

As a cross-check, all twelve runs pass with the mutation made by hand. In a
copy of the testbench that was not kept, commands carried the key of the
newest datagram and offsets below 64. Over the twelve runs, a command stood
in M2 with a valid hit in 1,363 cycles, with a target entry in 2,486 and
held in 1,927, and the port trace (every control output, out_data[31:0] and
the west handshake) was the same at every edge with and without the mutant.

2.1 Proof
---------

The proof is set up in ``formal/`` and run by ``make proof-self``,
``make proof-control`` and ``make proof-mutant15``, which CI does not run.
Each target reads the RTL and a copy in Yosys with the SRAMs turned into
ports that both copies share, turns every clock gate into the clock enable
of its flops, and builds a miter of the two. Every flop of the copy whose
name matches a flop of the RTL is then removed, its readers take the RTL's
flop, and an assertion requires the next values of the two flops to agree.
The flops named in ``formal/mutant15.lemmas`` stay apart, and their lemmas
(where the copies must agree) are asserted. Both copies start at zero,
rst_n is held low for the first three cycles and scan_en is held low
throughout. Every other input is free, and the SRAM read data is a free
input shared by both copies. SymbiYosys then runs ABC's property-directed
reachability on what is left. A target passes only with its expected
result: a proof for the RTL against itself and for mutant 15, a
counterexample for the control, mutant 6. A time-out fails the target.

The first set-up decided nothing because ABC's signal correspondence
(``&scorr``) took the two copies apart, not because they differed. At 8
contexts (``CONTEXTS=8``, which the RTL elaborates although the block is
built with 32 to 72), its AIGER model of the RTL against itself has exactly
the 1,067 shared inputs (299 port bits and 768 SRAM read bits), no
undefined bit, and every flop at zero. Random simulation of 256 input
sequences over 60 cycles found no difference in any of the 11,888 pairs of
registers. Yet ``&scorr`` merged none of the pairs and left 24,147 of
25,463 registers, with the same result at a conflict limit of 20,000. Of
the units alone, only page_alloc shows it (2,877 of 3,991 registers left).
With its circuit-based SAT solver turned off (``&scorr -c``) the miter at 8
contexts reduced to a constant in 62 s, but at 44 contexts that step took
33 minutes and still left a model that PDR had not settled when it was
stopped 4 minutes later. The pairs are known by name, so the set-up now
merges them itself. These checks were made by hand with Yosys and ABC, and
their scripts were not kept.

Held free, scan_en opens every clock gate in the cycles in which it is
high. An experimental bounded run at 8 contexts with scan_en free parted
the copies at step 12: a command had reloaded a free slot of a context that
the next fragment reached by the bypass while the table also reported a
hit, so the duplicate flag of admit differed, and with it admit's credits
and write valid. This is outside the functional mode in which section 2
argues and in which every run drives the block, so the proof holds scan_en
low.

The following table lists the runs. They were made on commit 36b4c8d,
except the bounded run and the one of mutant 15 at 8 contexts, which were
made on commit 9377e46. That commit only adds the bounded task. The time
is that of SymbiYosys alone, and an undecided run ends at its limit.

==================  ========  ========  ==============================  ======
Proof               Contexts  Expected  Result                          Time
==================  ========  ========  ==============================  ======
RTL against itself  8         pass      pass                            17 s
RTL against itself  44        pass      pass                            47 s
Control (mutant 6)  8         fail      fail at step 10                 89 s
Control (mutant 6)  44        fail      fail at step 10                 622 s
Mutant 15           8         pass      undecided, 45 of 552 proved     40 min
Mutant 15           44        pass      undecided, 197 of 2,420 proved  60 min
Mutant 15, bounded  8         pass      no failure in steps 0 to 15     504 s
==================  ========  ========  ==============================  ======

In the control's counterexample at 44 contexts, fragment beats arrive at
steps 6 to 8 after the reset. At step 10 a first beat with a framing fault
is held in the decision stage while out_ready is low, so the next values of
the framing_error counters of the two copies differ::

    summary:   failed assertion miter.\merge.$driver$u_csr.g_counter[6].count at  step 10

It shows the counter and not yet a port, since the trace ends at the first
merged register that differs. A run that kept the counter apart, so as to
reach a counter read at the port, had not found one at frame 11 after 30
minutes (8 contexts, scan_en free).

For mutant 15 the lemmas keep 1,286 flops of each copy apart at 44 contexts
and 1,850 are merged (242 and 929 at 8 contexts). PDR was left with 2,420
properties on 39,152 flops at 44 contexts and with 552 on 10,437 at 8
contexts. Both runs ended at their limit with most properties undecided,
having reached frame 8 and frame 15. No property failed.

Mutant 15 therefore stays listed as not proved. The bounded run shows only
that no merged register and no lemma differs within 16 cycles of a start at
zero at 8 contexts (``bmc3``, of which 3 are reset). Earlier runs by
k-induction at 8 contexts (depth 1 and 4, on the set-up before reset and
scan_en were held) failed on states that no reset reaches: a context
selection with two bits set, and a store into a slot whose fields were not
loaded, which needs a first beat in M2 without m2_lookup. The lemmas state
only where the copies agree, so such runs also need the invariants of the
RTL itself (one-hot selections, first_beat implying m2_lookup) as lemmas.

The runs were made with::

    make proof-self CONTEXTS=8
    make proof-self
    make proof-control CONTEXTS=8
    make proof-control
    make proof-mutant15 CONTEXTS=8 PROOF_BUDGET=2400
    make proof-mutant15 PROOF_BUDGET=3600
    make proof-mutant15 CONTEXTS=8 PROOF_TASK=bmc PROOF_BUDGET=2400

The invariants of the RTL are now proved together with the lemmas. The RTL
is read with its own assertions, and ``formal/invariants.sv``, which only
the proof binds into frag_reasm, states those that the RTL does not. A
lemma file names the assertions to keep, by file or by file and line, and
they are asserted in the RTL's copy. Every other assertion of either copy
is dropped, so the self and control proofs see the same model as before.
For mutant 15 the following are kept:

- the lookup flag of M2 equals admit's first_beat
- the scoreboard's copies of the hit and bypass registers equal the
  table's, and the key copy of M1 equals m1_key
- no beat is both a fragment and a command, from the skid entry to M2
- the free pick and the bypass pick name at most one entry each, the free
  pick names an entry that is neither valid nor cleaning up, and
  free_valid is set exactly when the pick is not empty
- only a valid entry is aborting, and only a valid or cleaning entry holds
  slots
- no two valid entries hold the same key, and a lookup in M2 has found
  every valid entry with its key
- the RTL's own assertions on the M2 hit (at most one entry, the bypass
  copies), on the slots of the free entry, on local_hit and on a store
  into the slot loaded for it (context table lines 435 and 436, scoreboard
  lines 425, 429 and 438)

Two lemmas were changed as well. The read-out fields of a slot (offset,
beats, empty, last, tstamp) are compared while the slot is valid or
granted, because the read-out takes them in the cycle after the grant,
when valid is already low. The duplicate precompute m2_same is now a lemma
under the valid bit of every slot except the one stored at the last
advance, whose compare own_mask replaces.

A single query by k-induction (Yosys's SMT flow with Yices, depth 1) over
the 1,289 assertions of this set-up did not finish within 20 minutes, nor
did ABC's induction on their disjunction within 12 minutes. The new task
``PROOF_TASK=induct`` therefore proves one induction step assertion by
assertion. A bounded run of four cycles (three of reset and one after it)
is the base case. Its AIGER model is unrolled into two cycles, with a free
first state in which every assertion holds and with the assumptions in
both cycles, and ABC's SAT solver takes each assertion of the second cycle
on its own cone, with a limit of 1,000,000 conflicts. Most take under a
second. The hypotheses are chosen so that no assertion rests on itself:

=========================  ==============================================
Assertion of cycle two     Assumed
=========================  ==============================================
Invariant of the RTL       invariants of the RTL in cycle one
Lemma                      every assertion in cycle one
Implied invariant          as an invariant, and the invariants in cycle two
Merged flop, output        every assertion in cycle one, and the
                           invariants, implied invariants and lemmas in
                           cycle two
=========================  ==============================================

The implied invariants follow from the others in the same cycle. They are
the RTL's assertions on local_hit and on the store, and two consequences
of the key invariants. At most one entry matches the key in M1, and when
M1 and M2 hold the same key, an entry that matches in M1 is already a hit
of the lookup in M2. A
satisfiable or undecided assertion leaves the step undecided, which fails
the target. The solver reports every assertion it cannot prove by name.

A trial of the step on the set-up with the single-match assertion written
as one at_most_one over all entries proved 685 of 686 assertions, and that
one stayed undecided after 1,000,000 conflicts (273 s). Written as one
assertion for each pair of entries, each is proved in under a second. At 8
contexts the step then holds 713 assertions (60 invariants, 69 implied
invariants, 266 lemmas and 318 merged flops and outputs).

The following table lists the runs of the new set-up, after each of its
two commits. Self and control use the default task, PDR, as before.

====================================================================  ========  ========  ======================  ======  =======
Command                                                               Contexts  Expected  Result                  Time    Commit
====================================================================  ========  ========  ======================  ======  =======
``make proof-self CONTEXTS=8``                                        8         pass      pass                    17 s    d3eb81d
``make proof-control CONTEXTS=8``                                     8         fail      fail at step 10         67 s    d3eb81d
``make proof-self CONTEXTS=8``                                        8         pass      pass                    15 s    b7c66f7
``make proof-control CONTEXTS=8``                                     8         fail      fail at step 10         63 s    b7c66f7
``make proof-mutant15 CONTEXTS=8 PROOF_TASK=induct PROOF_JOBS=2``     8         pass      pass, step 713 of 713   488 s   (1)
``make proof-mutant15 CONTEXTS=8 PROOF_TASK=induct``                  8         pass      pass, step 713 of 713   824 s   b7c66f7
``make proof-control CONTEXTS=8 PROOF_TASK=induct``                   8         fail      undecided, step 1 of 2  38 s    b7c66f7
``make proof-self CONTEXTS=8 PROOF_TASK=induct``                      8         pass      error in the base case  18 s    b7c66f7
``make proof-mutant15 PROOF_TASK=induct PROOF_JOBS=6``                44        pass      undecided, step 1,665   2700 s  5d8d217
``make proof-mutant15 PROOF_TASK=induct PROOF_JOBS=6``                44        pass      undecided, step 3,891   7200 s  eb86653
====================================================================  ========  ========  ======================  ======  =======

The run marked (1) was made on the working tree before commit b7c66f7,
which differs from it in comments only. Time is that of the base case and
the step, after the models are built, and a step count is the number of
assertions proved. In the induction task the control is not proved either.
Its base case of four cycles passes, and the step finds its framing
counter free to differ, so the result is UNKNOWN and the target fails. The
self proof cannot run in the induction task, because every flop of its
copy is merged and ABC's bounded check refuses a model without flops, so
it fails with ERROR.

Mutant 15 is therefore proved equivalent to the RTL at 8 contexts. At the
built size of 44 contexts the induction task ran once, with six solvers
and a budget of 2,700 s (``PROOF_BUDGET=2700``). Its base case passed,
and of the 4,817 assertions of the step 1,665 were proved and none failed
when the budget ended the run, at a peak of 4.1 GB. A second run with a budget of 7,200 s (``PROOF_BUDGET=7200``, 4.1 GB)
passed the base case again and ended at the budget too. The step's six
solver logs then held 3,891 UNSATISFIABLE results, one for each assertion
proved, and no satisfiable one, so 926 of the 4,817 assertions were still
open and none had failed. The count is read from those logs, because the
solve step prints its own count only when it ends. At the built size
mutant 15 therefore stays not proved. The step at 44 contexts has about five times the
assertions and a larger cone for each, and each of the two invariants on
pairs of entries grows from 28 to 946 pairs.

3 Results
=========

The following table compares the mutant group and the coverage before and
after the new case. Coverage is that of the R9 sign-off before and of
``make coverage`` after.

===========================  ==================  ==================
Figure                       Before              After
===========================  ==================  ==================
Mutants caught (bar 26/30)   28/30 (93.3 %)      29/30 (96.7 %)
Control mutants (bar 14/20)  20/20               20/20
Survivors                    6, 15               15 (equivalent)
Errors run length            9,036 edges         9,323 edges
Mutant group time            648 s               672 s
Line coverage                99.8 %              99.821 %
Branch coverage              99.7 %              99.734 %
===========================  ==================  ==================

The equivalence of mutant 15 is proved at 8 contexts only (section 2.1).
At the built size of 44 contexts it rests on the argument above and on the
trace comparison, so it stays listed as not proved. The first-beat hold of a fragment without
in_eop and the credit hold of a faulty cut-through beat are still not driven
by any run. Lines 111 and 112 of ``rtl/csr.sv`` stay uncovered.

4 Survivor 18: empty bit of a slot's read-out group
=====================================================

After each slot's fields were split into a compare group and a read-out
group under two clock gates, the mutant group reported a new survivor::

    note: survivor 18 (all): rtl/scoreboard.sv:186: u_scoreboard.g_context[27].g_slot[0].empty[0] inverted (Yosys's $dff, pin Q, bit 0 of 4)

The mutant inverts the Q net of the register, so the hold path of that
register is inverted as well. Yosys writes the load as a multiplexer in
front of D, which feeds Q back when load_here is low, and the read-out gate
opens on load_here or written_here. Every edge of the read-out clock without
a load therefore inverts the stored bit. A slot is read out only when it is
granted, and a grant needs its written bit. Between the store, which is the
last load of the slot, and the grant, the read-out clock has exactly one edge
without a load, the written_here edge, which the scoreboard's invariants
allow only once for each store. At the grant the bit has been inverted once
in the register and once more on its way out, so the value read is the value
stored. A free slot is never read. No reachable state therefore makes a port
differ, and mutant 18 is equivalent. The sign-off's proof did not finish
within its time, so it is reported as a survivor.

Copies of ``rtl/scoreboard.sv`` with four forms of the fault on entry 27,
slot 0 (a generate branch on ``i == 27 && s == 0``) were run through all
twelve runs of the testbench in the simulator. The table below lists the
runs that failed, before and after the test change that follows.

=================================================  ==============  ==============
Fault on bit 0 of empty, entry 27, slot 0          Before          After
=================================================  ==============  ==============
Inverted on Q and in the hold path (mutant 18)     none            none
Inverted on the read-out only                      contexts        contexts
Stuck at 0 on the read-out                         none            contexts
Stuck at 1 on the read-out                         contexts        contexts
=================================================  ==============  ==============

The stuck-at-0 copy showed a real gap. Only a last fragment can leave an odd
number of bytes empty, and the chain rounds of the contexts run gave the last
fragment of entry e a length of 1 + e mod 8. Entry 27 was always sent 4
bytes (in_empty 12), so no odd in_empty was ever spliced from its slot 0.
The contexts run now has eight chain rounds instead of four. In round r the
last fragment of entry e leaves (e + r) mod 16 bytes empty, and in round
r + 4, which puts it in the same slot, the complement of that value. Every
slot of every entry thus splices a last fragment with each bit of in_empty
both set and clear, and each slot splices all sixteen values over the
entries. The model compares out_empty on every spliced beat. On the stuck-at-0
copy the contexts run now fails with::

    BENCH FAIL edge 22730: datagram 645 offset 6 beat 0: out_empty 10, length 5

The contexts run grows from 31,313 to 35,985 edges, and the bench group of
the sign-off passes all 15 items in 312 s with two jobs. No other run
changed.

The mutant group was run again with the new testbench (``--only
lock,design,bench,mutants``, ``-j 2``, 1,736 s). It caught 28 of 30 drawn
mutants and 19 of 20 control mutants, with these survivors::

    note: survivor 15 (all): rtl/frag_reasm.sv:273: u_admit.m1_beat[204] stuck at 1 in 'm1_valid && m1_beat.fragment', in the logic of u_context_table.m1_first
    note: survivor 18 (all): rtl/scoreboard.sv:186: u_scoreboard.g_context[27].g_slot[0].empty[0] inverted (Yosys's $dff, pin Q, bit 0 of 4)
    note: survivor 109 (control): rtl/scoreboard.sv:149: u_scoreboard.g_context[23].g_slot[3].release_here stuck at 1 in 'load_here || written_here || grant_here || release_here', in the logic of u_scoreboard.g_context[23].g_slot[3].u_compare_gate.enable

Both bars are met. Mutant 18 stays a survivor, since no test can catch it,
and survivor 109, an extra enable term of a compare gate, was not looked
into. The next run should give the proof of the mutant group more time or
cut the proof to the scoreboard, so that mutant 18 is replaced as proved,
and should find whether mutant 109 is a power-saving enable that nothing
uses.

4.1 Proof
---------

Mutant 18 is proved by ``make proof-mutant18`` in the set-up of section
2.1, with the induction task. The sign-off inverts the Q net of the
register, and Yosys takes the hold path from that same net, so no single
text change of the RTL gives the mutant. The copy of
``rtl/scoreboard.sv`` takes two replacements. The first holds the
register from its read-out value, and the second inverts bit 0 of that
value in the faulty slot::

    line 190  old  tstamp <= store_tstamp;
              new  tstamp <= store_tstamp; end else begin empty <= slot_empty[i][s];
    line 203  old  assign slot_empty[i][s]   = empty;
              new  assign slot_empty[i][s]   = empty ^ 4'((i == 27 % CONTEXTS) && (s == 0));

The register then holds what the sign-off's register holds, and every
reader sees what the sign-off's readers see. The fault is on entry 27 at
the built size of 44 contexts and on entry 3 at 8 contexts.

The empty registers of every slot stay apart, and every other register
is merged (1,139 at 8 contexts). In the faulty slot the register holds
the stored value until the written flag and has bit 0 inverted after it,
while the value read out is the stored value after the flag. The lemmas
(``formal/mutant18.lemmas``) therefore require the registers of the two
copies to agree while the slot is valid and not written, and the values
read to agree while it is valid and written and in the cycle after its
grant.

These lemmas hold only if the written flag comes exactly once for each
store, which the scoreboard asserts on line 435 (a written flag names a
valid slot that is not yet written). A first run with the invariants of
mutant 15 and that assertion proved 232 of the 264 assertions of the
step. Every lemma and merged register was proved, and the 32 copies of
line 435, one for each slot, were satisfiable. Line 435 rests on the
write path, which ``formal/store_invariants.sv`` states. Only the proof
binds it into frag_reasm, beside ``formal/invariants.sv``, and its
assertions are kept for mutant 18 alone:

- no first beat and no command is in M1, P or the skid entry while a
  fragment is open ahead of it, no command is in M2 while one is in
  progress, and a fragment is open behind the skid entry only while the
  port is in its fragment state, so that admit's own assertion that a
  first beat finds no fragment in progress (line 474) holds
- a beat that ends early in P or the skid entry is followed by at least
  one padding beat, and the port is ready only while the skid entry is
  empty
- the slot of a last beat in the store register and the slot of admit's
  store mode are valid and not written, a last beat in the store
  register never meets the store mode, and the written flag names
  neither of those slots
- no entry in cleanup is valid, no store goes to an aborting or cleaning
  entry, and an armed release candidate is one pending entry with no
  slot being written, so a release never meets a slot being written

With these and the context table's assertion on the M2 index (line
437), the step at 8 contexts holds 360 assertions (186 invariants, 71
implied invariants, 96 lemmas and 7 merged registers and outputs), and
all of them are proved. The other proofs drop the assertions of the new
file, and ``formal/invariants.sv`` gains one net for the value read
(empty_read), so self, control and mutant 15 were run again.

A copy with only the read-out inverted (the second replacement alone)
differs at the port, as the table of section 4 shows. On that copy the
step leaves the lemma on the value read of entry 3, slot 0 satisfiable,
so the target fails, and a bounded run of 16 cycles fails the same lemma
at step 15::

    summary:   failed assertion miter.\lemma44.u_invariants.g_context[3].g_slot[0].empty_read at  step 15

The following table lists the runs, made on main at 7b457fb with the
changes of this section in the working tree. Time is that of the base
case and the step, or of SymbiYosys for PDR and the bounded run, after
the models are built. Memory is the peak resident size of that part.

====================================================================  ========  ======  ====  ========  ======================  =====  ======  ===============
Command                                                               Contexts  Task    Jobs  Expected  Result                  Time   Memory  Commit base
====================================================================  ========  ======  ====  ========  ======================  =====  ======  ===============
``make proof-mutant18 CONTEXTS=8 PROOF_TASK=induct PROOF_JOBS=2``     8         induct  2     pass      pass, step 360 of 360   112 s  413 MB  main at 7b457fb
Read-out only copy, same command                                      8         induct  2     fail      undecided, step 359     108 s  415 MB  main at 7b457fb
Read-out only copy, ``PROOF_TASK=bmc``                                8         bmc     1     fail      fail at step 15         156 s  487 MB  main at 7b457fb
``make proof-self CONTEXTS=8``                                        8         prove   1     pass      pass                    22 s   392 MB  main at 7b457fb
``make proof-control CONTEXTS=8``                                     8         prove   1     fail      fail at step 10         112 s  391 MB  main at 7b457fb
``make proof-mutant15 CONTEXTS=8 PROOF_TASK=induct PROOF_JOBS=2``     8         induct  2     pass      pass, step 713 of 713   586 s  694 MB  main at 7b457fb
``make proof-mutant18 PROOF_TASK=induct PROOF_JOBS=4``                44        induct  4     pass      pass, step 3,376 of     1.3 h  2.8 GB  main at bc842e6
                                                                                                          3,376
====================================================================  ========  ======  ====  ========  ======================  =====  ======  ===============

The read-out only copy was run with the make variables of mutant 18
replaced from the environment (``make -e``). An earlier run of the
control on the same files failed at step 15, on the same counter, so the
step at which PDR stops varies between runs.

Mutant 18 is therefore proved equivalent to the RTL at 8 contexts and at
the built size of 44 contexts, where the fault is on entry 27 itself and
the step holds 176 slots in place of 32. At 44 contexts the base case
passed and the step proved all 3,376 of its assertions with four solvers
in 4,795 s (``PROOF_BUDGET=6600``), and mutant 18 is no longer only
argued.

5 Survivor 109: compare gate of a slot always open
====================================================

The mutant holds the release term of the compare gate of entry 23, slot 3
at 1, so that gate opens in every cycle. The release term that clears
valid is a path of its own and is left as it is. The 29 registers of the
group (valid, written, offset, end_offset and last) then take an edge in
every cycle, but their D inputs keep the stored value unless one of the
enable's own terms acts. Valid and written change only at a reset, a
release, a grant, a write or a store, and the scoreboard's assertions
check that a store comes only with the load term. The three fields load
only on the load term. An extra edge therefore stores the value already
held, no port can differ, and the only effect is the clock power of the
group. The sign-off's proof should replace such an enable, but it did not
finish on this design.

The specification fixes the events of both gates of a slot (section 3.4).
The compare gate takes the load, write, grant, release and reset terms,
and the read-out gate the load and write terms alone. A check can hold
the enables to that list, so one was added to the testbench.

The check (``tb/slot_gate_check.sv``) is bound into frag_reasm and reads
both enables of every slot by their hierarchical names. At each edge after
the first internal reset, it fails the run when a gate is open and none of
its events acts, and when the compare gate is shut at a write, a release
or a reset of its slot, or the read-out gate at a write. The events are
taken at the scoreboard's inputs, not from the RTL's own terms. The
specification names a context but not a slot for the load and grant
terms, so the check takes the M2 target and the grant of the context and
lets any of its slots open. A write names the slot (written_valid,
written_ctx, written_slot), a release the context (release_valid,
release_index).

The sign-off's benches may not reach inside the design, and its bench,
gate-level, coverage and mutant runs compile only the bench files of
``design.json``, which has no switch between RTL and netlist runs. The
check is therefore a file of its own that only the RTL recipe of ``make
sim`` adds (``SIM_RTL_CHECKS``). ``make sim-netlist`` and the sign-off never
compile it, so the sign-off's mutant group will still list survivor 109.
The mutant group was not run again.

The mutant was made in a copy of ``rtl/scoreboard.sv`` for entry 23,
slot 3 alone, with ``release_here`` replaced by ``(i == 23 && s == 3) ?
1'b1 : release_here`` on line 149. The order run of ``make sim`` passed on
it before the check::

    run order: 199 fragments out, 67 checked as uncontended cut-through, 0 errors
    BENCH PASS

and fails with it at the first edge after reset::

    BENCH FAIL edge 10: context 23 slot 3: compare gate open without a load, write, grant, release or reset
    FAIL  sim: the simulator exited 1, last verdict 'BENCH FAIL', see build/cases/slot-gates/sim.log

``make case-slot-gates`` repeats this and passes. Two more faults made by
hand also failed the splice run: a grant term added to every read-out
gate (``read-out gate open without a load or write``, edge 418) and the
write term taken out of it (``read-out gate shut at a write``, edge 292).

The following table gives the runs before and after the check, at commit
7822abd, each with one thread. Before means ``SIM_RTL_CHECKS`` set empty.

==============================================  ==============  ==============
Run                                             Before          After
==============================================  ==============  ==============
Mutant 109 copy, ``make sim``, order run        BENCH PASS      BENCH FAIL
Real RTL, ``make sim-runs THREADS=1``           12 of 12 pass   12 of 12 pass
Time of the twelve runs                         66.6 s          73.5 s
Sign-off bench group (``-j 2``)                 15 of 15 (4)    15 of 15
==============================================  ==============  ==============

The times include each run's build. The bench group, run with ``--only
lock,design,bench -j 2 --out build/signoff/bench109``, passed 15 of 15
items in 468 s, with its note that the twelve runs took 46 s, over the
40 s it asks for. Its bench files did not change, so the check adds
nothing to that time. The check was not run in Verilator, and CI does not
run ``make sim-runs``.

6 The draw on the RTL of ef09b2d
================================

The full sign-off at 2fa1e72 drew again on the mended RTL. The mutants
group passed with 27 of 30 caught (90 %, at least 85) and 19 of 20 control
mutants (95 %, at least 70), and named four survivors::

    survivor 15 (all): rtl/frag_reasm.sv:276: u_admit.m1_beat[204] stuck at 1 in 'm1_valid && m1_beat.fragment', in the logic of u_context_table.m1_first
    survivor 18 (all): rtl/scoreboard.sv:186: u_scoreboard.g_context[27].g_slot[0].empty[0] inverted (Yosys's $dff, pin Q, bit 0 of 4)
    survivor 24 (all): rtl/age_timer.sv:105: 'seen[i] | seen[i - distance]' stuck at 0 in 'seen[i] | seen[i - distance]', in the logic of u_age_timer.next_onehot
    survivor 91 (control): rtl/age_timer.sv:332: '!armed_valid' stuck at 1, in the logic of u_age_timer.take

Mutants 15 and 18 are those of sections 2 and 4. The proofs were run
again on the new RTL, after the lemma files had followed the moved
assertion lines and the write path invariants had gained that the
candidate of the cleanup pass and its armed entry never coincide:

==========  ========  ==================================  =========  ======
Proof       Contexts  Result                              Time       Jobs
==========  ========  ==================================  =========  ======
mutant 18   8         proved by induction                 38 s       2
mutant 18   44        proved by induction                 1,729 s    4
mutant 15   8         not proved: 700 of 701 step         179 s      2
                      assertions, the lemma on
                      u_splice_sched.ready_work open
==========  ========  ==================================  =========  ======

Mutant 15 lets a command in M2 look up a context, so the first free slot
of a free entry loads the command's fields. The page-wait summary of the
mended RTL counts a slot at the expected offset from the cycle after its
store, by a registered compare that in that cycle still holds the slot's
previous offset. With the mutant, that previous offset can come from a
command, so the summary can differ for one cycle and a page-shortage drop
can come one cycle later or earlier. The specification leaves that cycle
free (section 6, page shortage), and the testbench checks the outcome, not
its cycle, so no run of the testbench can be written against the mutant
from the specification. It stays a survivor, no longer equivalent in the
strict sense.

Survivor 24 zeroes a term of the prefix OR in the one-hot search of the
cleanup pass. With three or more pending entries the candidate can then
become multi-hot, and a marker carries the OR of several entries' offsets
and reasons. A case of the timeout run (88c2879) times out three contexts
behind a stopped cut-through fragment and checks each marker's offset, and
it fails on the fault of the whole line (``abort marker on ctx 1 with
reason 0``, ``no abort marker by edge 6759``). The sign-off's mutant is
narrower than the whole line: the mutants group of a local CI run at
2e74d4a, with the new case, still names survivor 24 (27 of 30 caught), so
the case does not catch it, and survivor 24 stays open.

Control survivor 91 lets a ready candidate take the armed stage from an
armed marker that waits for the output. The replaced entry stays aborting,
so the pass finds it again and its marker leaves later. At the ports only
the order of markers between contexts and the tag of the next datagram
change, and the interface specification leaves both open (section 6).
