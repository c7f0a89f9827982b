Checker cache protocol models
=============================

The checker cache is filled and invalidated by the L2 and written by the
memory pipes before the verdict of the writing store is known. Its ordering
and replay rules, and the retire port in front of it, are checked in two
Murphi models in ``formal/``, run with Rumur. You run them with
``make model`` or ``formal/run.sh``. The script compiles each model with
``rumur --threads 4``, builds the verifier with ``cc -O2 -mcx16``, runs it for
at most five minutes, prints progress every ten seconds and ends with one
``PASS`` or ``FAIL`` line per model. It then builds every broken-rule model
listed under Counterexamples from the same source, with ``BROKEN_RULE`` set,
runs it on one thread so that the shortest trace is printed, and passes it
only when the named property fails. The script exits non-zero on a property
failure, a broken rule that nothing catches, a time-out, a missing tool or a
run without a verdict. Verifiers, traces and logs go to ``build/formal/``.

Models
------

``l2_messages.m`` holds one line of one set, with two doublewords (one per
fill beat) that take three data values. The L2 owns memory, answers a request
from a snapshot of the line, and sends beats and invalidations on one ordered
fill port of depth three. Another agent writes either doubleword at any time
and an invalidation follows on the port. The core's own store is taken in the
memory pipe (it writes the line when it hits), then either commits and drains
over the core's store path into memory without an invalidation, or is
squashed. An unchecked encoding that writes memory (an FP store, for example)
clears the line in S1, writes nothing in the cache and then commits or is
squashed like any store. A flush also discards the sub-bundle waiting in
``IN``. A ghost copy of the line holds what the checker may see: other
agents' writes become visible when their invalidation is taken, and own
stores when they are taken in the pipe.

``pipeline.m`` is the port-to-S5 pipeline, one rule firing per ``clk_core``
cycle. It holds one set of two ways, two lines, two banks and three addresses
(line 0 bank 0, line 0 bank 1, line 1 bank 0). The core sends three retire
bundles per run, with at most two memory operations among them. An operation
is a load, a doubleword store, a narrow store or an unchecked encoding that
writes memory, and a bundle may hold none. These tables are modelled:

.. list-table::
   :header-rows: 1

   * - Table
     - Contents in the model
   * - Skid register (two entries) and order bit
     - Whole bundle or tail of a split bundle per entry, epoch; which entry
       is older when both are full
   * - ``rt_ready`` register
     - Loaded as in *Thaw-CHK interface*, section Acceptance and sub-bundles
   * - ``IN``
     - Sub-bundle, held on a miss
   * - Stage rows S1 to S4 (squashed-store table)
     - Ways written by the sub-bundle, narrow-store merges not yet written,
       lines its stores write in memory
   * - Verdict register
     - Valid, flush or resync, the row of the sub-bundle
   * - Valid bits, tags, replacement
     - Two ways, tree pseudo-LRU reduced to one bit
   * - Miss state
     - Idle, waiting for older stores, request, beat 0, beat 1; line, victim,
       killed
   * - Epoch, resync window
     - The checker's epoch, and whether bundles are dropped until one carries
       ``rt_resync``

The only stalls and bypasses are those of the specification: the skid and
its two entries, the ``IN`` hold on a miss, the split before a second
operation on one bank or after an unchecked encoding, the one-cycle hold behind a narrow store on its bank,
the kill one cycle after a flushing verdict, ``l2_fill_ready`` low while a
beat's bank is in use, and ``rt_ready`` low for two cycles after a reset. The
S5 result of each sub-bundle (pass or flush) is chosen freely. The core toggles
its epoch on every flush, either in the kill cycle or one cycle later, so a
bundle taken at the kill edge can pass the epoch check and stays in the skid.

A core-domain reset can happen once per run, in any cycle in which the L2
has not taken a request of the checker. It clears the pipeline, the skid and
the valid bits, and the resync verdict follows it. The core keeps sending
bundles from before the reset for as many cycles as it likes after the resync
verdict, and then sends the bundle that carries ``rt_resync``.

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
     - A valid way older than the L2 always has an invalidation on its way.
       A committed own store that a fill was allowed to miss makes its line
       older than the L2, because no invalidation follows an own store
   * - ``pipeline``
     - No two accesses to one bank in one cycle (S1, S2 merge, fill beat)
   * - ``pipeline``
     - A taken bundle always finds a free skid entry, sub-bundles enter
       ``IN`` in the order their bundles were taken, and ``rt_ready`` is low
       only while the skid holds work, except after a kill, a dropped bundle
       or a reset
   * - ``pipeline``
     - No bundle that the core sent before it saw the resync verdict is
       checked, that is, none reaches the skid or ``IN``
   * - ``pipeline``
     - A sub-bundle whose operations hit is never held in ``IN``; S1 to S5
       never stall, so its verdict leaves five cycles after it entered ``IN``
   * - ``pipeline``
     - No state with work left in it is stuck (every rule leaves it unchanged)

Cover statements make sure that the checks are not empty. Each must be
reached, or the run fails: both skid entries full, a line request waiting for
an unchecked store (in both models), and a verdict for the resync bundle after
a core-domain reset.

Results
-------

The figures are from ``make model`` at commit ``463fdca``, with four threads
on a shared machine.

.. list-table::
   :header-rows: 1

   * - Model
     - States
     - Rules fired
     - Time
     - Result
   * - ``l2_messages``
     - 872,820
     - 3,290,904
     - 6 s
     - No error
   * - ``pipeline``
     - 707,148
     - 1,932,490
     - 30 s
     - No error

Decisions
---------

The models needed these rules. The RTL and the testbench must follow them.

.. list-table::
   :header-rows: 1

   * - Rule
     - Reason
   * - ``l2_req_valid`` stays low while an older store is in S2 to S5 or in
       the verdict register. Every operation that writes memory counts:
       stores, a successful SC, AMOs, and the unchecked encodings that write
       memory, which write no line of the checker cache
     - The L2 must include only stores whose verdict has left. Without the
       wait a fill can miss an older store that already wrote the line
       (trace A2), or an unchecked store that cleared the set in S1 (traces
       A3 and B4)
   * - An S1 write happens only when every cached operation of the sub-bundle
       hits
     - A sub-bundle held in ``IN`` can be killed by an older flush, and a write
       made before the hold is in no stage row
   * - In the cycle in which a flushing verdict is on the pins, S1 and S2 make
       no write and S5 gives no verdict
     - The kill takes effect one cycle late. A write in that cycle is not in
       the rows that the kill clears (trace B1)
   * - A flushing verdict clears the lines written by its own sub-bundle, and
       the kill edge clears the lines of every row in S1 to S4
     - One clear per stage row. The model clears every lane's lines at the
       verdict edge, which is more than the RTL does (see Limits)
   * - A narrow store's S2 write holds the next sub-bundle on its bank in the
       skid for one cycle, also when that sub-bundle comes straight from the
       pins
     - Its S1 read would meet the merge (trace B2)
   * - ``rt_ready`` is loaded low when both skid entries are full, or when
       one is full and a bundle is taken
     - A bundle taken in the cycle that fills the second entry leaves no room
       for one more (trace B3)
   * - A flush does not withdraw a miss; no sub-bundle enters ``IN`` until
       the fill is done. The kill clears both skid entries but keeps a bundle
       taken at the kill edge
     - That bundle passed the check against the new epoch
   * - From the end of a core-domain reset until a bundle with ``rt_resync``
       is taken, every taken bundle is dropped. That bundle's epoch is adopted
     - A core that reacts to the resync verdict late still offers bundles
       from before the reset, and ``rt_ready`` is high from the cycle after
       the resync verdict (trace B5)
   * - Beat 0 clears the victim way's valid bit; the victim is an invalid way
       if there is one, else the pseudo-LRU way; beat 1 makes the way most
       recently used
     - A sub-bundle with two misses in one set must not evict its own first
       line
   * - An invalidation also kills the fill while the request is still waiting
       for ``l2_req_ready``
     - "Outstanding" starts when ``l2_req_valid`` rises (trace A1)
   * - The two beats of a fill carry one copy of the line. A write that lands
       after the L2 reads the line sends its invalidation behind the beats
       already sent
     - Otherwise beat 1 can carry newer data than beat 0 with no invalidation
       between them

Counterexamples and bench cases
-------------------------------

Each rule below is broken in one model by ``BROKEN_RULE`` and must fail on
every ``make model`` run. The states are those explored before the failure at
commit ``463fdca``. Every trace is a directed testbench case. The reference
model case ``tests/cases/model_fill_invalidation.json`` holds the
transaction-level outcome of A1 and B2.

.. list-table::
   :header-rows: 1

   * - Trace
     - Broken rule
     - Found after
     - Failing property
   * - A1
     - The fill ignores an invalidation (``l2_messages``)
     - 120,739 states
     - Valid line holds the latest data
   * - A2
     - The request does not wait for an older store that wrote the cache
       (``l2_messages``)
     - 808,168 states
     - Valid line holds the latest data
   * - A3
     - The request does not wait for an older unchecked store
       (``l2_messages``)
     - 120,635 states
     - Valid line holds the latest data
   * - B1
     - S1 and S2 write in the kill cycle (``pipeline``)
     - 232,855 states
     - No squashed store data in a valid line
   * - B2
     - No hold behind a narrow store on its bank (``pipeline``)
     - 186,448 states
     - No two accesses to one bank in one cycle
   * - B3
     - ``rt_ready`` ignores the bundle taken now and looks only at whether
       both entries are full (``pipeline``)
     - 2,917 states
     - A taken bundle finds a free skid entry
   * - B4
     - The request waits only for stores that wrote the cache (``pipeline``)
     - 214,527 states
     - No stale valid line without an invalidation
   * - B5
     - No resync window: the first bundle taken after the reset is adopted
       (``pipeline``)
     - 10,495 states
     - No bundle sent before the resync verdict is checked

A1, fill against invalidation. A load of doubleword 0 of line L misses. The
L2 reads L and sends beat 0, another agent writes doubleword 0, and the
invalidation of L's set goes out ahead of beat 1, which carries the old data.
The broken checker makes L valid with the old doubleword. Bench case: answer a miss with
beat 0, an invalidation of the set, then beat 1. The line must stay invalid,
``l2_req_valid`` must rise again for L, and after the second fill (with the
new data) the load must pass without a value correction.

A2, request ahead of an older store. A store to doubleword 0 of L hits after
its own fill. An invalidation of L's set arrives while the store waits for
its verdict, and a load of L in the next sub-bundle misses. The L2 takes the
request at once and answers with memory that lacks the store, so the load
would be corrected to a stale value. Bench case: ``sd`` to L, an invalidation
of L's set one cycle later, ``ld`` of the same doubleword in the next bundle.
``l2_req_valid`` must stay low until the cycle after the store's verdict, the
bench L2 answers with the store merged, and the load's verdict has cause 0.

A3, request ahead of an older unchecked store. An FP store to doubleword 0 of
L clears L's set in S1, and a load of L in the next sub-bundle misses. The L2
answers without the FP store's data, and the line becomes valid without it.
Bench case: ``fsd`` to L, then ``ld`` of the same doubleword in the next
bundle, and the same with ``cbo.zero``. ``l2_req_valid`` must stay low until
the cycle after the unchecked store's verdict.

B1, write in the kill cycle. A bundle without memory operations enters
``IN``, and two edges later a doubleword store to line 0 bank 0 enters ``IN``
and misses. Its fill ends at the edge that loads the first bundle's flushing
verdict, so the store hits in the kill cycle. Writing there leaves way 1 valid
with the squashed store's doubleword. Bench case: an ``add`` with a wrong
``rt_result`` (cause 1), then an ``sd`` to a missing line two bundles later,
with the fill's last beat placed in each cycle from two before the flushing
verdict to two after it. After the flush the next access to that line must
miss (``l2_req_valid`` rises and ``MISSES`` counts one).

B2, narrow store then an access on its bank. An ``sw`` to line 0 bank 0
misses and waits in ``IN`` for its fill. In the cycle in which it leaves
``IN``, the broken port takes an ``ld`` of the same doubleword straight from
the pins into ``IN``, so its S1 read meets the store's S2 write. Bench case:
that sequence, and ``sw`` and ``ld`` of one doubleword in one bundle and in
consecutive bundles. The load's sub-bundle must enter ``IN`` two cycles after
the store's, and the load must return the stored word.

B3, both skid entries full. A bundle of two loads of one doubleword is split.
The head misses and holds ``IN``, and the tail waits in the first skid entry.
A bundle without memory operations is taken into the second entry in the next
cycle, and the broken ``rt_ready`` stays high, so a third bundle is taken with
both entries full and one bundle is lost. Bench case: that sequence with
``rt_valid`` held high. ``rt_ready`` must be low in the cycle after the second
bundle is taken, and every bundle must get its verdicts in order.

B4, request ahead of an older unchecked store in the pipeline. An unchecked
store to line 0 bank 0 enters ``IN`` at edge 1 and a load of the same
doubleword enters at edge 3 and misses. The broken rule counts only lines
written in the cache, so the request rises while the unchecked store is in
S3. Its verdict commits it at edge 6, in the same cycle as beat 1, and the
line becomes valid without its data, with no invalidation to follow. This is
the rule of the RTL at commit ``5285b20``: its wait looks only at the lines
written in S2 to S5 and the verdict register, and an unchecked encoding
writes none. Bench case: as for A3, with the load two bundles behind the
unchecked store and a cold line.

B5, stale bundle after a reset. A core-domain reset ends and the resync
verdict is loaded. In the first cycle with ``rt_ready`` high the core still
offers a bundle from before the reset, and the broken checker adopts it as
the first bundle. Bench case: hold ``rt_valid`` high with an old bundle
across the end of a core-domain reset and for one to three cycles after the
resync verdict, then send the bundle with ``rt_resync`` set. The old bundles
must get no verdict, the first verdict must be for the ``rt_resync`` bundle,
and its PC must be taken without a continuity check.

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
- In the pipeline model, three retire bundles with at most two memory
  operations among them, one write by another agent and one core-domain
  reset in each run, to stay within five minutes. With ``OPERATION_LIMIT``
  set to 3 the model of commit ``463fdca`` explored 5,496,442 states
  (16,668,279 rules fired) in 238 s and found no error. That is too close to
  the limit for ``make model``, so it was run once by hand. Bundles of three
  or four memory operations, and so the split after the second, are not
  modelled.
- AMO, LR and SC as such. An AMO and a word SC are narrow stores for the
  cache and a doubleword SC is a doubleword store. A failed SC writes
  nothing and is not modelled. Uncached I/O, whose stores write no cached
  line.
- The lane mask of a flush. The model clears every line of the flushing
  sub-bundle at the verdict edge, while the RTL clears, at the kill edge,
  only the lines of lanes that did not commit.
- The cycle in which ``IN`` reads its tags again after a fill. The model
  reads them at the edge that takes beat 1, one cycle sooner than the RTL.
- A core-domain reset while the L2 holds a request of the checker, so beats
  that arrive after the reset for a request made before it are not modelled.
  In the message model a beat with no request outstanding is an error,
  because no reset is modelled there. The rule for those beats was settled
  after RTL freeze (*Thaw-CHK interface*, section Resets) and is covered by
  the testbench and the reference model, not by these models.
- The watchdog, the register restore and its hold of ``rt_ready``. The order
  of verdicts is the order of the stages and is not checked separately.
