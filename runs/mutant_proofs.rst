Proofs of the surviving mutants
===============================

The release sign-off of the top left five mutants as survivors. Its own equivalence proof ran on
the whole top from a start of zeros, with the kit cells and macros cut out, and stayed undecided.
Two run records argue that none of the five reaches a port ("yoke_otdr first full sign-off run",
Surviving mutants, and "Top build of aff7534", Mutant survivor 29). We turned four of these
arguments into proofs on the smallest group of units that masks each mutant, and the fifth (29)
remains an argument.

Method
------

Each proof builds the original units of the scope and a mutated copy side by side in a miter:

- ``tests/formal/mutate.py`` copies the RTL and the scope's wiring into build/formal/, applies the
  mutant's edit (which must match its file exactly once), and renames every module of the copy;
- ``tests/formal/miter.py`` reads the original scope as Yosys elaborates it and writes the miter,
  which drives both copies from the same inputs, starts every register equal in both, asserts
  every output equal in every cycle, and asserts every register equal except those that the
  mutant's file names;
- the SRAM macros are cut out: their read data is free in every cycle and tied between the copies,
  while all their pins are asserted equal;
- the assumptions and helper invariants of each mutant are in its own file
  (tests/formal/mutant_N.svh), and sby proves everything by k-induction (smtbmc with yices, depth
  2). Proofs that contain the banks' result gates or the fabric clock use sby's multiclock mode,
  in which both clocks and both resets are free inputs.

``make check-mutant-proofs`` runs the four proofs, ``make check-mutant-proofs-case`` runs a mutant
that the bench catches. An undecided or timed-out proof ends sby with a non-zero status, so the
target fails.

Mutations and scopes
--------------------

.. list-table::
   :header-rows: 1
   :widths: 6 44 22 28

   * - Mutant
     - Effect in the netlist that Yosys reads
     - Scope
     - Assumptions
   * - 1
     - The hold input of ``u_mbist.element_q`` while the march is idle has bit 1 inverted, so
       ``element_q[1]`` toggles in every idle cycle. ``bist_expected`` has no reset and loads from
       the counter in every cycle, so it toggles too, and its copies in the three owners follow.
     - ``u_mbist``, ``u_averager``, ``u_code_store``, ``u_trace_store``
     - common reset only
   * - 19
     - Pin B of the clamp gate of bit 37 of bank 2 (bank scan-out bit 1, port ``scan_out[9]``) is
       tied to 1 instead of ``clamp_open``. Pin A is the bank's scan-out bit, which ``corr_bank``
       ties low in RTL.
     - ``u_bank2`` and its clamp, bank clock free
     - common bank reset only
   * - 102
     - ``u_cdc_bridge.held_address_q`` loads ``host_address`` in every ``hclk`` cycle without a
       launch and holds in the cycle of the launch. The other held registers are unchanged.
     - the three reset synchronizers, ``u_ahb_slave``, ``u_cdc_bridge``, register side free
     - common reset, reset length, steady ``test_mode``, no AHB transfer during ``hresetn``
   * - 110
     - ``u_code_store.host_issue`` ignores ``stream_read``, so a pending host access is issued in
       a cycle with a stream read. The address mux still prefers the stream, so a host write
       would land at the stream's address and a host read would return a stream word.
     - ``u_regs``, ``u_corr_seq``, ``u_code_store``, other units free
     - common reset, bridge request rule

The assumptions, each with the source that guarantees it:

- Common reset: both copies start in reset, from the same state, whatever it is.
- Reset length (102): a reset that rises has been low over at least four rising edges of both
  clocks, as the interface note requires 40 ns (Yoke-OTDR interface, Resets).
- Steady ``test_mode`` (102): the pin holds one free value, either 0 or 1 (Yoke-OTDR interface,
  Test mode).
- No AHB transfer during reset (102): ``ahb_htrans`` is IDLE while ``hresetn`` is low (AMBA 3
  AHB-Lite Protocol Specification, Clock and Reset).
- Bridge request rule (110): ``reg_req`` never comes while a request is open, nor in the cycle of
  its ``reg_done``. ``otdr_cdc_bridge`` is busy until ``reg_done`` and then needs at least two more
  cycles for its acknowledge handshake.

Each of the last two is needed. Without the AHB rule, a bounded run of the same miter found a
counterexample at step 22: a request is launched, ``hresetn`` falls, a transfer taken while the
slave is still in reset moves its address, and the core then takes the moved address in the
mutated copy. Without the request rule, or with a request allowed in the cycle of ``reg_done``,
a counterexample came at step 6: ``CORR_START`` is accepted, and a code-store read sent in the
next cycle meets the first stream read.

Helper invariants
-----------------

- 1: bits 0 and 2 of the element counter are always equal in both copies, the whole counter is
  equal while the march runs, and the expected bit is equal wherever a BIST read strobe stands
  beside it, at ``u_mbist`` and down each owner's compare pipeline.
- 19: none beyond the generated equal state.
- 102: the slave's ``ready_q`` and its states, the four-phase handshake between ``request_q``,
  its synchronizer and the acknowledge, and the reset counts. While the core may still take a
  request, the slave's address is still the one that the request was launched with, which makes
  both held addresses equal to it.
- 110: while the register block waits in ``CODE_WAIT``, no correlation runs or starts and the
  stream is off. The sequencer's phases (wait, stream, final marker, last drain) come one at a
  time, and the stream runs only in the first three or until its stop arrives.

Results
-------

``make check-mutant-proofs`` took 82 s in all from an empty build/formal/, yosys and the miter
writer included, with two solver processes at a time beside a running build::

  PROOF PASS mutant 1: every output equal, 9 s
  PROOF PASS mutant 19: every output equal, 67 s
  PROOF PASS mutant 102: every output equal, 1 s
  PROOF PASS mutant 110: every output equal, 1 s
  MUTANT PROOFS PASS: 1 19 102 110

Each sby log ends with ``successful proof by k-induction`` and ``DONE (PASS, rc=0)``. Mutant 19
spends its time in the induction step over the 24 lanes' adders in both copies.

.. list-table::
   :header-rows: 1

   * - Survivor
     - Before
     - After
   * - 1, 19, 102, 110
     - argued in the run records, not checked by a tool
     - proved on their scopes, every output equal in every cycle
   * - 29
     - argued, not checked
     - argued, not checked

Case
----

The case is mutant 98, which the bench catches (``test=regs``): ``host_issue`` stuck at 0 in the
read enable of ``u_code_store``. On the scope of 110 with its reset and bridge rule, the target ends
in 3 s, the proof failing with a counterexample from the base case at step 4, at the code-store
macro's pins and at ``u_code_store.read_enable_q``, and the target passes::

  summary: engine_0 (smtbmc yices) returned FAIL for basecase
  summary:   failed assertion mutant_98_miter._witness_.check_1359 at mutant_98_miter.sv:156.15-156.103 step 4
  DONE (FAIL, rc=2)
  the mutant proof caught mutant 98 with a counterexample

Not proved
----------

Survivor 29 sets ``u_code_store.run_q`` at ``code_stop`` instead of clearing it, so after a stop
the store keeps stepping ``bit_q``, ``head_q`` and ``credit_q`` and sends buffered chips on
``code_a`` and ``code_b`` until the next ``code_start``. The chips run through the broadcast's
code line into all four banks, so the lanes' chains and accumulators differ, and only the banks'
result registers are claimed equal. No smaller scope than the sequencer, the code store, the
broadcast and the four banks can hold the argument.

We tried that scope with the same machinery, letting the code path, the lanes' terms and
accumulators differ (644 of 1,289 registers). The base case passed and the induction failed at depth
2 after 134 s, with counterexamples to induction at the code store's stream registers, so sby gave
``DONE (UNKNOWN, rc=4)``. A proof needs invariants that tie each of the hundred or so stages of the
code path to the sequencer's wait and pass counters, to show that a chip sent after a stop is always
flushed before the next pass's first marker reaches its lane. That is a taint argument over
2,048-cycle passes, across both copies of four banks, and we did not write it. An attempt with abc
pdr on the same scope ran into its 900 s limit without a verdict. The argument of the record of
aff7534 stands unchecked.

Limits
------

- The proofs hold for the RTL as Yosys reads it, as the sign-off's mutants do, and not for the
  netlists.
- The macros are cut out, so the proofs allow any read data, which covers every SRAM content.
- Units outside a scope are free inputs, which covers whatever they do. The bank clock gate of
  the top is left out of the scope of 19, whose bank clock is a free input.
- In multiclock mode the clocks are free, with no ratio between them, so no frequency is assumed.
- The scopes repeat the top's instances and their wiring by hand (tests/formal/\*_scope.sv), so a
  change of the top's wiring is not followed by them until they are edited too.
- The bridge request rule of 110 and the AHB rule of 102 are assumed. The first is read from
  ``otdr_cdc_bridge``, which is not in the scope of 110, and was not proved with it.
