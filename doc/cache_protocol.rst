Checker cache protocol models
=============================

The checker cache is filled and invalidated by the L2 and written by the
memory pipes before the verdict of the writing store is known. Its ordering
and replay rules are checked in two Murphi models in ``formal/``, run with
Rumur. You run both with ``formal/run.sh``. The script
compiles each model with ``rumur --threads 4``, builds the verifier with
``cc -O2 -mcx16``, runs it for at most five minutes, prints progress every ten
seconds and ends with one ``PASS`` or ``FAIL`` line per model. It exits
non-zero on a property failure, a time-out, a missing tool or a run without a
verdict. Verifiers and logs go to ``build/formal/``.

Models
------

``l2_messages.m`` holds one line of one set, with two doublewords (one per
fill beat) that take three data values. The L2 owns memory, answers a request
from a snapshot of the line, and sends beats and invalidations on one ordered
fill port of depth three. Another agent writes either doubleword at any time
and an invalidation follows on the port. The core's own store is taken in the
memory pipe (it writes the line when it hits), then either commits and drains
over the core's store path into memory without an invalidation, or is
squashed. A flush also discards the sub-bundle waiting in ``IN``. A ghost copy
of the line holds what the checker may see: other agents' writes become
visible when their invalidation is taken, and own stores when they are taken
in the pipe.

``pipeline.m`` is the port-to-S5 pipeline, one rule firing per ``clk_core``
cycle. It holds one set of two ways, two lines, two banks and three addresses
(line 0 bank 0, line 0 bank 1, line 1 bank 0), with loads, doubleword stores
and narrow stores, retire bundles of up to two memory operations, and these
tables:

.. list-table::
   :header-rows: 1

   * - Table
     - Contents in the model
   * - Skid register (one entry), ``IN``
     - Retire bundle or sub-bundle, epoch
   * - Stage rows S1 to S4 (squashed-store table)
     - Ways written by the sub-bundle, narrow-store merges not yet written
   * - Verdict register
     - Valid, flush, whether the sub-bundle held a store
   * - Valid bits, tags, replacement
     - Two ways, tree pseudo-LRU reduced to one bit
   * - Miss state
     - Idle, waiting for older stores, request, beat 0, beat 1; line, victim, killed

The only stalls and bypasses are those of the plan: the skid, the ``IN`` hold
on a miss, the split before a second operation on one bank, the one-cycle hold
behind a narrow store on its bank, the kill one cycle after a flushing
verdict, and ``l2_fill_ready`` low while a beat's bank is in use. The S5
result of each sub-bundle (pass or flush) is chosen freely.

Properties
----------

.. list-table::
   :header-rows: 1

   * - Model
     - Property
   * - ``l2_messages``
     - A load that hits returns the latest value it may see; a valid line
       always holds that value; the line is invalid while its miss is open
   * - ``l2_messages``
     - A beat in a miss state that does not expect it is an error
   * - ``l2_messages``
     - Every waiting sub-bundle can complete (liveness), and no state is
       without a move
   * - ``pipeline``
     - No valid way holds data of a squashed store
   * - ``pipeline``
     - A valid way older than the L2 always has an invalidation on its way
   * - ``pipeline``
     - No two accesses to one bank in one cycle (S1, S2 merge, fill beat)
   * - ``pipeline``
     - A sub-bundle whose operations hit is never held in ``IN``; S1 to S5
       never stall, so its verdict leaves five cycles after it entered ``IN``
   * - ``pipeline``
     - No state with work left in it is stuck (every rule leaves it unchanged)

Results
-------

.. list-table::
   :header-rows: 1

   * - Model
     - States
     - Rules fired
     - Time
     - Result
   * - ``l2_messages``
     - 704,988
     - 2,424,150
     - 5 s
     - No error
   * - ``pipeline``
     - 1,050,921
     - 2,853,643
     - 33 s
     - No error

Decisions
---------

The models needed these rules, which the interface description does not yet
state. The RTL and the testbench must follow them.

.. list-table::
   :header-rows: 1

   * - Rule
     - Reason
   * - ``l2_req_valid`` rises only when no older store is in S1 to S4 or in
       the verdict register, that is, in the cycle after the last older store's
       verdict was on the pins
     - The L2 can include only stores whose verdict has left. Without the wait
       a fill can miss an older store that already wrote the line (trace A2)
   * - An S1 write happens only when every cached operation of the sub-bundle
       hits
     - A sub-bundle held in ``IN`` can be killed by an older flush, and a write
       made before the hold is in no stage row
   * - In the cycle in which a flushing verdict is on the pins, S1 and S2 make
       no write and S5 gives no verdict
     - The kill takes effect one cycle late. A write in that cycle is not in
       the rows that the kill clears (trace B1)
   * - A flushing verdict clears the lines written by every lane of its own
       sub-bundle at the verdict edge, committed lanes too; the kill edge
       clears the lines of every row in S1 to S4
     - One clear per stage row, without a lane mask. The extra miss costs
       only a refill
   * - Beat 0 clears the victim way's valid bit; the victim is an invalid way
       if there is one, else the pseudo-LRU way; beat 1 makes the way most
       recently used
     - A sub-bundle with two misses in one set must not evict its own first
       line
   * - An invalidation also kills the fill while the request is still waiting
       for ``l2_req_ready``
     - "Outstanding" starts when ``l2_req_valid`` rises
   * - The two beats of a fill carry one copy of the line. A write that lands
       after the L2 reads the line sends its invalidation behind the beats
       already sent
     - Otherwise beat 1 can carry newer data than beat 0 with no invalidation
       between them
   * - The core toggles its epoch on seeing ``vd_flush``; bundles offered in
       the kill cycle carry the old epoch and are dropped
     - Assumed of the core in the pipeline model

Counterexamples and bench cases
-------------------------------

Each model was run once with one rule broken. Every trace is a directed
testbench case. The reference model case ``tests/cases/model_fill_invalidation.json``
holds the transaction-level outcome of A1 and B2 (two requests, and a load
sub-bundle two cycles behind its narrow store).

.. list-table::
   :header-rows: 1

   * - Trace
     - Broken rule
     - Found after
     - Failing property
   * - A1
     - The fill ignores an invalidation (``l2_messages``)
     - 17,000 states
     - Valid line holds the latest data
   * - A2
     - The request leaves as soon as the miss is known, while an older
       store waits for its verdict (``l2_messages``)
     - 361,997 states
     - Valid line holds the latest data
   * - B1
     - S1 and S2 write in the kill cycle (``pipeline``)
     - 58,831 states
     - No squashed store data in a valid line
   * - B2
     - No hold behind a narrow store on its bank (``pipeline``)
     - 23,345 states
     - No two accesses to one bank in one cycle

A1, fill against invalidation. A store to doubleword 0 of line L misses. The
L2 reads L and sends beat 0, another agent writes doubleword 0, the
invalidation of L's set goes out, then beat 1 with the old data. The broken
checker makes L valid with the old doubleword. Bench case: answer a miss with
beat 0, an invalidation of the set, then beat 1. The line must stay invalid,
``l2_req_valid`` must rise again for L, and after the second fill (with the
new data) the load must pass without a value correction.

A2, request ahead of an older store. A store to doubleword 0 of L hits. An
invalidation of L's set arrives while the store is between S1 and its
verdict, and a load of L in the next sub-bundle misses. The L2 takes the
request at once and answers with memory that lacks the store, so the load
would be corrected to a stale value. Bench case: ``sd`` to L, an invalidation
of L's set one cycle later, ``ld`` of the same doubleword in the next bundle.
``l2_req_valid`` must stay low until the cycle after the store's verdict, the
bench L2 answers with the store merged, and the load's verdict has cause 0.

B1, write in the kill cycle. A load of line 0 bank 1 misses and is filled
into way 1. A narrow store to line 0 bank 0 enters ``IN`` four edges after the
load, so it is in S2 in the cycle after the load's flushing verdict. Writing
there leaves way 1 valid with the squashed store's doubleword. Bench case:
``ld`` with a wrong ``rt_result`` (cause 1), then an ``sw`` to the same line
in a bundle that enters ``IN`` four cycles later. After the flush the next
access to that line must miss (``l2_req_valid`` rises and ``MISSES`` counts
one).

B2, narrow store then an access on its bank. A bundle of ``sw`` and ``ld`` to
one doubleword is split, and the broken port lets the load enter ``IN`` one
edge after the store, so its S1 read meets the store's S2 write. Bench case:
``sw`` and ``ld`` of one doubleword in one bundle, and the same pair in
consecutive bundles. The load's sub-bundle must enter ``IN`` two cycles after
the store's (its verdict seven cycles after the store's sub-bundle entered),
and the load must return the stored word.

Limits
------

The models leave out the following. Anything in this list is covered by
the testbench alone.

- More than one set, more than two ways, eight doublewords per line (two
  banks stand for eight), and real tags. Eviction pressure with all ways in
  use is not reached, because two lines fit in two ways.
- Data values in the pipeline model, which checks line state only. Data is
  checked in the message model, which reduces the pipeline to one store in
  flight and a store path of depth one.
- Retire bundles of three or four memory operations, so the split after the
  second memory operation is not exercised; AMO, LR and SC (an AMO is a
  narrow store for the cache); uncached I/O.
- In the pipeline model, at most two retire bundles and one write by another
  agent in each run, to stay within five minutes. The order of verdicts is
  the order of the stages and is not checked separately.
- The second skid entry. The pipeline model still has the plan's one-bundle
  skid register, so it does not cover the second entry, the order bit
  between the entries or the rule that loads ``rt_ready``.
- Resets, the resync verdict, the watchdog, the register restore and its
  hold of ``rt_ready``. A beat with no request outstanding, which the
  interface description drops after a core-domain reset, is an error in the
  message model because no reset is modelled.
