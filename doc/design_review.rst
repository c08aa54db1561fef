.. =====================================================================
.. design_review.rst: failing cases found in review and their fixes
.. =====================================================================

=======================
Tag Cache Design Review
=======================

1. Findings
===========

The architecture was reviewed before design work by working concrete cases
through it, and reviewed again after the first fixes. Every finding below is
a failing case that was shown step by step. High severity means lost data,
broken order or a hang, and medium severity a stall, a budget overrun or a
broken layout rule. Rule numbers refer to the Tag Cache Specification,
section 5.

The findings are listed in the following table. Bench runs are named as
sign-off prints them. The Murphi runs of ``make model`` are named in
brackets, and their counterexamples are listed in the Tag Cache
Specification, section 11.6.

+--------+----------+------------------------------------+------------------------------------+------------------------+
| Id     | Severity | Failing case                       | Fix                                | Covered by             |
+========+==========+====================================+====================================+========================+
| DR-1   | high     | 17 misses to new pairs in 17       | req_ready reserves tracker entries | test=pressure; make    |
|        |          | cycles. The 17th reaches S2 with   | for every request taken and not    | model (pipeline_wide)  |
|        |          | all 16 tracker entries busy and,   | yet past S2, counting the one it   |                        |
|        |          | since the pipeline never stalls,   | may still admit.                   |                        |
|        |          | has no entry to wait on.           |                                    |                        |
+--------+----------+------------------------------------+------------------------------------+------------------------+
| DR-2   | high     | A miss to block X allocates pair   | S1 reads the block tags of banks b | test=drain;            |
|        |          | {X, X'} without reading bank b^1.  | and b^1, and the entry records     | test=random,seed=1;    |
|        |          | X' is on chip with an update       | which halves were absent (rule 1). | make model (messages)  |
|        |          | queued, so the stale X' is         |                                    |                        |
|        |          | installed a second time or the     |                                    |                        |
|        |          | neighbour is never installed.      |                                    |                        |
+--------+----------+------------------------------------+------------------------------------+------------------------+
| DR-3   | high     | Update W waits on entry E. The     | E stays matchable until its last   | test=collide; make     |
|        |          | fill lands, W reenters, and a new  | waiter has left S2. Replays skip   | model (pipeline)       |
|        |          | lookup to the block taken in that  | their own entry and new matches    |                        |
|        |          | cycle passes W because E no longer | join its list (rule 2).            |                        |
|        |          | matches.                           |                                    |                        |
+--------+----------+------------------------------------+------------------------------------+------------------------+
| DR-4   | high     | Block A is read into the drain     | A block in the drain register is   | test=drain; make model |
|        |          | register without a drain credit,   | unevictable until drain_valid has  | (messages)             |
|        |          | leaves the queue, is evicted,      | left, a fetch of its pair waits,   |                        |
|        |          | missed and fetched again before    | and the scheduler serves a fetch   |                        |
|        |          | its drain is sent. The update is   | after earlier drains to its pair   |                        |
|        |          | lost.                              | (rule 5).                          |                        |
+--------+----------+------------------------------------+------------------------------------+------------------------+
| DR-5   | high     | A core reset alone while the       | Output dram_link_up. The links     | test=reset_core;       |
|        |          | scheduler runs. Credits and        | restart with zero credits when it  | test=reset_both        |
|        |          | returns of earlier fetches fall    | rises, and inputs are ignored      |                        |
|        |          | out of step, so fetches stop or a  | while it is low.                   |                        |
|        |          | stale fill_tag writes the wrong    |                                    |                        |
|        |          | pair.                              |                                    |                        |
+--------+----------+------------------------------------+------------------------------------+------------------------+
| DR-6   | medium   | A hit stream to bank b with a fill | A fill writes the block tags in    | test=starve; make      |
|        |          | waiting. One bubble frees the tag  | one cycle and the data rows in the | model (pipeline,       |
|        |          | SRAM and the data SRAMs in         | next, so one bubble covers both.   | without the bound)     |
|        |          | different cycles, so the fill      |                                    |                        |
|        |          | never finds both free.             |                                    |                        |
+--------+----------+------------------------------------+------------------------------------+------------------------+
| DR-7   | medium   | Updates to blocks B and C of one   | After 16 cycles on rule 4 or 5,    | test=starve;           |
|        |          | bank set every other cycle keep    | req_ready stays low until the      | test=random,seed=2;    |
|        |          | both ways held. Drains and a fill  | drain and the fill are done (rule  | make model (messages)  |
|        |          | into that set starve, and a flush  | 6).                                |                        |
|        |          | never ends.                        |                                    |                        |
+--------+----------+------------------------------------+------------------------------------+------------------------+
| DR-8   | medium   | An APB write while rst_n is held.  | While the core is in reset every   | test=reset_core        |
|        |          | The pclk side waits for a core in  | access completes at once with      |                        |
|        |          | reset and pready stays low for the | pslverr and reads zero.            |                        |
|        |          | whole reset, hanging the APB.      |                                    |                        |
+--------+----------+------------------------------------+------------------------------------+------------------------+
| DR-9   | high     | Per-SRAM write queues (16 x 4 x    | One write queue per slice, shared  | R01 Cell Count by Unit |
|        |          | 137 bits) add 8,768 flops that the | by its four SRAMs, and the budget  | at Synthesis           |
|        |          | size budget left out, about 57,000 | redone.                            |                        |
|        |          | cells in all.                      |                                    |                        |
+--------+----------+------------------------------------+------------------------------------+------------------------+
| DR-10  | medium   | The macro row leaves 12 um         | The whole macro row is a hard      | floorplan and scan     |
|        |          | channels and end gaps where rows   | placement blockage and every SRAM  | check in CI; R05 Early |
|        |          | get no tap cells. Hold buffers     | input is driven from a band.       | Sign-off (tap rule)    |
|        |          | placed there break the tap rule.   |                                    |                        |
+--------+----------+------------------------------------+------------------------------------+------------------------+
| DR-11  | high     | A filled half is evicted by a fill | A filled half is unevictable until | test=collide;          |
|        |          | into its bank set while its        | its last waiter has left S2.       | test=starve; make      |
|        |          | waiters are still being replayed,  | Replays of a half start when it is | model (messages,       |
|        |          | so they miss again. Replays that   | written, and rule 6 never stops    | pipeline)              |
|        |          | wait for the other half, or that   | replays.                           |                        |
|        |          | rule 6 stops, can deadlock with a  |                                    |                        |
|        |          | held fill that needs them.         |                                    |                        |
+--------+----------+------------------------------------+------------------------------------+------------------------+
| DR-12  | high     | Four write-queue rows per slice,   | Eight rows per slice, each         | test=pressure; make    |
|        |          | with req_ready counting queued     | reserved from acceptance until the | model (pipeline)       |
|        |          | rows only. Updates already in S1   | SRAM write, counting the request   |                        |
|        |          | to S4 and the one the registered   | the registered req_ready may       |                        |
|        |          | req_ready admits find the queue    | admit.                             |                        |
|        |          | full at S4, and an update is lost. |                                    |                        |
+--------+----------+------------------------------------+------------------------------------+------------------------+
| DR-13  | medium   | INVALIDATE written with fetches,   | Invalidate is a sequence:          | test=apb               |
|        |          | replays and queued drains in       | req_ready low, fills and replays   |                        |
|        |          | flight. Clearing the block tags    | finish, the coalescer and drain    |                        |
|        |          | under them loses dirty blocks or   | register empty, the block tags are |                        |
|        |          | lets a late fill install after the | cleared, then requests resume.     |                        |
|        |          | clear.                             |                                    |                        |
+--------+----------+------------------------------------+------------------------------------+------------------------+
| DR-14  | medium   | A message model with one pair per  | The message model has two pairs on | make model (messages)  |
|        |          | bank set cannot show two pairs     | one bank set, one way per bank,    |                        |
|        |          | competing for a way, so the        | two tracker entries and two        |                        |
|        |          | eviction and hold rules go         | coalescer entries.                 |                        |
|        |          | unchecked.                         |                                    |                        |
+--------+----------+------------------------------------+------------------------------------+------------------------+
| DR-15  | medium   | A fill held by rule 5 waits for    | A held fill asks for an immediate  | test=starve; make      |
|        |          | the drains of its bank set, which  | drain of the queued blocks of its  | model (messages)       |
|        |          | wait for DRAIN_DELAY or the        | bank set, whatever the timer,      |                        |
|        |          | watermark, so its requests stall   | watermark and queue position.      |                        |
|        |          | for up to 65,535 cycles or for     |                                    |                        |
|        |          | ever with the watermark off.       |                                    |                        |
+--------+----------+------------------------------------+------------------------------------+------------------------+


2. Review of the amended architecture
=====================================

The architecture as amended by the first fixes and the first runs was
reviewed again in the same way. The findings are listed in the following
table. Low severity means a wrong figure or statement in the documents,
or a delay that a further rule bounds. Section numbers refer to the Tag
Cache Specification unless the Tag Cache Interface is named.

+--------+----------+------------------------------------+------------------------------------+------------------------+
| Id     | Severity | Failing case                       | Fix                                | Covered by             |
+========+==========+====================================+====================================+========================+
| DR-16  | medium   | Two tracker entries are free and   | The room rule is stated as an      | test=pressure for the  |
|        |          | misses to new pairs are offered in | inequality over edges that counts  | tracker, the replay    |
|        |          | every cycle. The room count for    | the requests before their claim,   | queue and the drain    |
|        |          | edge e+1 leaves out the request    | the one taken at edge e and the    | queue, and make model  |
|        |          | taken at edge e, so req_ready is   | one that may follow (Tag Cache     | (pipeline_wide).       |
|        |          | high at three edges and the third  | Interface, section 9.3). The RTL   |                        |
|        |          | miss reaches S2 with no entry      | already counted all four.          |                        |
|        |          | free. The replay queue fails the   |                                    |                        |
|        |          | same way, and so does the drain    |                                    |                        |
|        |          | queue once the drain register is   |                                    |                        |
|        |          | full and no drain credit is held.  |                                    |                        |
+--------+----------+------------------------------------+------------------------------------+------------------------+
| DR-17  | medium   | A lookup misses on X and the       | An update that waits gives up both | test=pressure. The     |
|        |          | updates to X that follow join its  | claims in S2. Its replay is issued | pipeline model keeps   |
|        |          | entry. If each keeps its write     | only when the drain queue and the  | the claims (section    |
|        |          | queue row and drain queue entry    | write queues have room for it      | 11.4).                 |
|        |          | while it waits, seven of them fill | (section 4.3, Tag Cache Interface, |                        |
|        |          | the queue of their slice, and      | section 9.3). The RTL already did  |                        |
|        |          | req_ready stays low for the whole  | so.                                |                        |
|        |          | fetch while every other block is   |                                    |                        |
|        |          | on chip. Fifteen waiting updates   |                                    |                        |
|        |          | do the same to the drain queue.    |                                    |                        |
+--------+----------+------------------------------------+------------------------------------+------------------------+
| DR-18  | medium   | The block's grid drops 20 mV,      | The 3% is shared, 1.7% (12 mV) for | The static drop of the |
|        |          | which the block's 3% allowed. The  | the block and 1.3% (9 mV) for the  | sign-off run against   |
|        |          | chip's grid adds 5 mV down to the  | top, and the block's sign-off      | 1.7%, which has not    |
|        |          | M9 straps, and the 25 mV in all    | limit is its share (section 9.6).  | run yet.               |
|        |          | exceed the 21 mV of 3%.            | The estimate is 9.6 mV.            |                        |
+--------+----------+------------------------------------+------------------------------------+------------------------+
| DR-19  | low      | Updates to bank 0 blocks of all    | Queued writes to the drain's bank  | test=starve            |
|        |          | four slices arrive in every cycle, | count toward its bubble, and in    |                        |
|        |          | and a drain of a bank 0 block      | the free cycle after it the slices |                        |
|        |          | takes its bubble. In the free      | hold back queued rows of other     |                        |
|        |          | cycle a queued row of another      | blocks on that bank for one cycle  |                        |
|        |          | block writes one of the bank's     | (sections 6.3 and 6.4).            |                        |
|        |          | SRAMs first, the drain, which      |                                    |                        |
|        |          | needs all four, loses, and this    |                                    |                        |
|        |          | repeats at every bubble.           |                                    |                        |
+--------+----------+------------------------------------+------------------------------------+------------------------+
| DR-20  | low      | Two block-tag SRAMs stand side by  | Each side holds the pair of banks  | Floorplan check in CI  |
|        |          | side on each side of the middle    | b and b^1 as [MY][channel][R0]     | (pairs, channels, row  |
|        |          | with their pin edges toward the    | around a 12 um pin channel, which  | widths), R10 Block-Tag |
|        |          | middle. The pins of the outer      | is a placement blockage (section   | SRAM Pairs and B03     |
|        |          | macro then face the obstruction of | 9.3).                              | Routed Layout at       |
|        |          | the inner one on M1 to M4, and the |                                    | Twelve Entries, which  |
|        |          | router cannot reach them.          |                                    | routes without a       |
|        |          |                                    |                                    | marker.                |
+--------+----------+------------------------------------+------------------------------------+------------------------+
| DR-21  | low      | The path budgets took 20 ps a      | The table is redone with 40 ps a   | R10 Block-Tag SRAM     |
|        |          | gate, had no wire on the S4 and    | gate, wire from the floorplan and  | Pairs (placed timing)  |
|        |          | tracker paths and no OCV, and so   | 5% OCV, and marked as an estimate. | and B03 Routed Layout  |
|        |          | showed about twice the real ECO    | Every budgeted path closes at 1.0  | at Twelve Entries      |
|        |          | margin. At 40 ps a gate the S4     | GHz (section 10.3).                | (routed timing)        |
|        |          | path is about 800 ps.              |                                    |                        |
+--------+----------+------------------------------------+------------------------------------+------------------------+
| DR-22  | low      | The figures disagreed. The planned | One set of figures is taken from   | R09 Count by Unit and  |
|        |          | area column summed to 15,700 um2   | the synthesis at depth 12, and the | Outline at 12 and the  |
|        |          | against the 15,800 um2 shown, the  | outline, the bands and the drop    | floorplan check in CI  |
|        |          | outline took 12,637 um2 of cells   | are derived again from it          |                        |
|        |          | where the area section gave 11,900 | (sections 9.1, 9.2, 9.6 and 10.4). |                        |
|        |          | um2, and the outline and bands     |                                    |                        |
|        |          | stayed at depth 16 after the depth |                                    |                        |
|        |          | became 12, so the band area fell   |                                    |                        |
|        |          | below the 36,000 um2 that the drop |                                    |                        |
|        |          | estimate used.                     |                                    |                        |
+--------+----------+------------------------------------+------------------------------------+------------------------+
| DR-23  | low      | The drain rate was given as one    | The rate is derived from the       | test=workload (FIGURE  |
|        |          | drain per block per DRAIN_DELAY    | watermark, 0.05 reads per data     | mixed_throughput)      |
|        |          | window. At 0.2 updates per cycle   | SRAM per cycle, and each data SRAM |                        |
|        |          | to distinct blocks the drain queue | stays free in 7 cycles of 8        |                        |
|        |          | reaches the watermark in about 60  | (section 10.2).                    |                        |
|        |          | cycles, and from then on nearly    |                                    |                        |
|        |          | every update costs a drain.        |                                    |                        |
+--------+----------+------------------------------------+------------------------------------+------------------------+


3. Results of the runs
======================

The run record R01 Cell Count by Unit at Synthesis shows one write queue
per slice, as the fix of DR-9 requires. The slices still exceed their cell
budget, because each queue has 8 rows (DR-12) and the slice result is
registered twice, and the block has 64,807 cells against 51,000 planned,
under its ceiling of 100,000. The run record R05 Early Sign-off shows the
tap rule passing on the placed design, which closes DR-10 together with the
floorplan check in CI.

The run record R09 Count by Unit and Outline at 12 gives 56,634 cells by
unit at the depth of 12, and the outline, bands and drop estimate of the
Tag Cache Specification, section 9, are derived from it (DR-22). In the run
record R10 Block-Tag SRAM Pairs the floorplan check misses its new targets
on the earlier layout and meets them on the paired one, and a global route
of the paired layout ends without overflow (DR-20). The placed timing of
R10 misses by 94 ps on paths after the request port, which the path
budgets of DR-21 do not cover. The run record B03 Routed Layout at Twelve
Entries takes a later placement with the paired block-tag SRAMs through
routing without a router marker, and meets setup by 88.8 ps after
extraction.
