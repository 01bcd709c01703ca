.. =============================================================================
.. design_review.rst: review findings on the txps plan
.. =============================================================================

==================
TXPS design review
==================

1 Review
========

The plan of ``txps`` was reviewed before design work by readers who had not
written it and who had only the requirements and the plan. One reader took
ordinary operation, one took limits, errors and mode changes, and one took
the budgets. Each reader worked concrete cases through the plan and reported
only faults that could be shown with a failing case. Findings reported twice
were merged. The plan was then corrected, and the corrected plan is the *TXPS
specification* together with the *TXPS interface definition*.

A change to the architecture after this point is reviewed the same way, and
its findings are added to the table below.

The 1.2 GHz speed grade ``txps_1200`` (specification, section 9) was
reviewed the same way, by one reader who had only the requirements and the
plan of the grade and who looked for faults against the grade's budgets and
limits. Its findings are G1 to G4 in the table below. The findings P1 to
P3 concern release 1.4 of the grade, which gates the memory clocks
(specification, section 9.8), and L1 to L4 release 1.5 of the 1.0 GHz
level, which takes the same RTL (specification, section 10). C1 and C2
concern the clk/hclk crossing after a short ``rst_n`` pulse, found by a
timed case at the pins after release 1.5, and are fixed in release 1.6 of
both levels. C3, found by a bench part that stops ``hclk``, is fixed in
release 1.7 of both levels.

2 Findings
==========

The findings are listed below with their failing case, severity, fix and the
test or run that covers them.

+-----+----------+------------------------------------+--------------------------------+---------------------------------+
| ID  | Severity | Failing case                       | Fix                            | Covered by                      |
+=====+==========+====================================+================================+=================================+
| R1  | high     | A write is accepted and its        | The clk side exports a ready   | ``+test=r1_reset_in_flight``    |
|     |          | request rises, then ``rst_n`` is   | level. If ready falls with a   | (ERROR, no hang, a correct      |
|     |          | low for 10 cycles before the clk   | request pending, the slave     | access right after the reset)   |
|     |          | side answers. The clk side loses   | drops the request and ends the | and ``+test=reset_clk``         |
|     |          | its acknowledge and waits for the  | transfer with ERROR. Such a    |                                 |
|     |          | request to fall, while the slave   | transfer may or may not have   |                                 |
|     |          | waits for the acknowledge.         | taken effect.                  |                                 |
|     |          | ``ahb_readyout`` stays low until   |                                |                                 |
|     |          | ``hresetn``.                       |                                |                                 |
+-----+----------+------------------------------------+--------------------------------+---------------------------------+
| R2  | high     | A tap-store write waits 4 cycles   | The clk side copies the        | ``+test=r2_hreset_behind_load`` |
|     |          | behind a version load, ``hresetn`` | request word when it takes it  | (read data and the write's      |
|     |          | is low for one hclk cycle, and a   | and exports a busy level.      | stated outcome) and             |
|     |          | read follows in the first cycle    | After ``hresetn`` the slave    | ``+test=reset_hclk``            |
|     |          | after it. The slave raises a new   | raises no request until busy   |                                 |
|     |          | request before the write is        | and acknowledge are both low.  |                                 |
|     |          | acknowledged, so the read ends     |                                |                                 |
|     |          | with the write's response, or the  |                                |                                 |
|     |          | write takes the read's address.    |                                |                                 |
+-----+----------+------------------------------------+--------------------------------+---------------------------------+
| R3  | high     | A clock gate enabled only by valid | Each gate's enable includes    | The testbench's check that      |
|     |          | passes no edge in reset or in an   | its domain's synchronous       | ``smp_data`` is zero while      |
|     |          | idle cycle. From an all-ones start | reset, valid flops are not     | ``smp_valid`` is low,           |
|     |          | the active taps stay at -1 and the | gated, and the output register | ``+test=reset_clk``, and        |
|     |          | window at -3-3j. After a valid     | is enabled on its stage's      | sign-off's gate-level           |
|     |          | cycle and an idle one,             | valid or on ``smp_valid`` and  | simulation from random and      |
|     |          | ``smp_data`` keeps the old sample  | loads zeros.                   | all-ones starts                 |
|     |          | while ``smp_valid`` is low.        |                                |                                 |
+-----+----------+------------------------------------+--------------------------------+---------------------------------+
| R4  | high     | The 32x46 file reads at a clock    | A register between the files.  | ``+test=bulk_delay`` (D = 0, 1, |
|     |          | edge, so one 32-row ring gives 1   | Delays 1 to 31 come from the   | 2, 31, 32, 33, 63 and 64, and a |
|     |          | to 31 cycles and a plain cascade   | first file alone and 32 to 64  | change of D in mid-stream)      |
|     |          | gives 3 to 63. D = 1 and 2 have no | from both, each ring at most   |                                 |
|     |          | path, and D = 64 reads a row at    | 31 rows, with the same fixed   |                                 |
|     |          | the edge that rewrites it.         | latency on all paths.          |                                 |
+-----+----------+------------------------------------+--------------------------------+---------------------------------+
| R5  | medium   | Copy k sees the sync bus k cycles  | No logic change. The interface | ``make chain``: 16 chained      |
|     |          | after copy 0. A request close to a | definition, section 5, and the | copies with delays from 0 to 64 |
|     |          | frame start swaps the low copies   | integration notes state the    | swap on one frame for requests  |
|     |          | at frame N and the high ones at    | window in which the request    | inside the window, and split as |
|     |          | N+1, and different bulk delays     | must reach copy 0.             | predicted outside it            |
|     |          | widen the spread to about          |                                |                                 |
|     |          | 80 cycles.                         |                                |                                 |
+-----+----------+------------------------------------+--------------------------------+---------------------------------+
| R6  | medium   | The symbol code has no zero level, | A present bit per window slot, | ``+test=first_samples`` (first  |
|     |          | so a window reset to zero bits     | cleared by reset. An absent    | samples after reset against the |
|     |          | holds 16 symbols of 1+j. After a   | symbol contributes zero.       | model, which starts from        |
|     |          | swap at stream start, the first 22 |                                | silence)                        |
|     |          | samples carry the response to      |                                |                                 |
|     |          | symbols that were not sent.        |                                |                                 |
+-----+----------+------------------------------------+--------------------------------+---------------------------------+
| R7  | high     | With ``scan_en`` held at 1 in the  | The flow's constraints leave   | Sign-off hold in ``shift`` at   |
|     |          | flow, a clock gate with its test   | ``scan_en`` and ``test_mode``  | FF                              |
|     |          | enable at 1 passes no edge in the  | free, the sign-off modes set   |                                 |
|     |          | timer, so chain links under gated  | them by case analysis, and     |                                 |
|     |          | branches are neither timed nor     | chains are ordered by gate     |                                 |
|     |          | repaired. At FF a link between two | branch.                        |                                 |
|     |          | branches 40 ps apart misses hold   |                                |                                 |
|     |          | by about 25 ps.                    |                                |                                 |
+-----+----------+------------------------------------+--------------------------------+---------------------------------+
| R8  | medium   | A stock ASAP7 tree at about 50,000 | A planned tree with clock      | The insertion-delay and skew    |
|     |          | cells has measured up to 480 ps,   | wires estimated on M5, large   | script at SS after the tree,    |
|     |          | an ICG adds about 50 ps at SS, and | LVT clock buffers and a skew   | recorded in the runs table      |
|     |          | the tree builder clocked the SRAMs | bound. SRAM clock pins are     |                                 |
|     |          | 150 ps ahead of the flops. The     | moved onto the register tree,  |                                 |
|     |          | plan could only add delay.         | and root delay is added only   |                                 |
|     |          |                                    | if the tree is short.          |                                 |
+-----+----------+------------------------------------+--------------------------------+---------------------------------+
| R9  | medium   | fakeram_256x64 is 16.72 x 42.0 um  | Both stores upright in MY      | The flow's floorplan check      |
|     |          | with M4 pins on one long side.     | orientation, pins facing east, | (macro orientation) and the     |
|     |          | Turned by 90 degrees its pins      | offset in x to keep the        | global-route congestion at the  |
|     |          | would lie on a horizontal edge,    | midline open, with M5 to M7    | midline                         |
|     |          | and a FinFET macro is not turned.  | free over them.                |                                 |
|     |          | Upright in both halves of the      |                                |                                 |
|     |          | core, the two stores leave about   |                                |                                 |
|     |          | 1 um at the midline.               |                                |                                 |
+-----+----------+------------------------------------+--------------------------------+---------------------------------+
| R10 | medium   | The sample pins were driven        | One buffer or inverter per     | Sign-off's electrical check and |
|     |          | straight from the output register. | output pin after the output    | the output-delay slack at SS    |
|     |          | Sign-off requires a buffer or pad  | register. About 150 ps of the  |                                 |
|     |          | at each digital port that          | 280 ps budget remains at SS.   |                                 |
|     |          | switches, and the ASAP7 scan flop  |                                |                                 |
|     |          | has only a QN output.              |                                |                                 |
+-----+----------+------------------------------------+--------------------------------+---------------------------------+
| R11 | medium   | A core of 14,000 um2 at 46%        | The outline is planned at      | The outline derived from the    |
|     |          | utilization, less the macros and   | about 180 x 90 um until the    | first synthesis and recorded in |
|     |          | the scan flops, leaves 0.067 um2   | floorplan netlist is measured. | runs/                           |
|     |          | for each other cell, which is      |                                |                                 |
|     |          | below the smallest datapath cells. |                                |                                 |
+-----+----------+------------------------------------+--------------------------------+---------------------------------+
| R12 | high     | ``hresetn`` may fall at any time   | A plain two-stage synchronizer | ``+test=reset_edges``           |
|     |          | under AHB rules, but it entered    | on ``hresetn``, ORed with the  | (``rst_n`` and ``hresetn``      |
|     |          | the hclk D logic straight from the | pin. The fall reaches the      | falling at sub-cycle offsets    |
|     |          | pin. A fall close to an edge       | logic only from the            | during tap writes) and          |
|     |          | resets some flops and not others,  | synchronizer, on an edge. The  | sign-off's crossing check of    |
|     |          | for example the request level and  | rise acts at once, as AHB      | ``rst_n``                       |
|     |          | not its hold-off counter, and the  | releases it on an edge.        |                                 |
|     |          | timer does not see the fall.       | ``rst_n`` already had          |                                 |
|     |          |                                    | plain-flop stages.             |                                 |
+-----+----------+------------------------------------+--------------------------------+---------------------------------+
| R13 | high     | Were the request or response word  | No change. Neither word has a  | ``+test=reset_edges``           |
|     |          | reset, ``hresetn`` could clear the | reset, the request word is     | (``hresetn`` at each cycle of a |
|     |          | request word while the clk side    | loaded only while the crossing | write's life, ``rst_n`` at each |
|     |          | copies it, and ``rst_n`` could     | is idle and seven cycles after | cycle around a read's           |
|     |          | clear read data that the slave     | a reset, and the response word | acknowledge)                    |
|     |          | returns with OKAY after the        | only when an access completes. |                                 |
|     |          | acknowledge.                       | The interface definition,      |                                 |
|     |          |                                    | section 9.3, states the rule.  |                                 |
+-----+----------+------------------------------------+--------------------------------+---------------------------------+
| R14 | high     | A swap request reached a copy      | A request arms only while      | The swap requests of            |
|     |          | whose shadow was not complete, for | LOADED is set, and not in the  | ``+test=swap_timing`` and       |
|     |          | example one reset alone. The copy  | cycle of a swap or a load      | ``make chain`` (copy 5 reset    |
|     |          | stayed armed and swapped at the    | start. Otherwise it sets       | alone, then a column-wide load  |
|     |          | first frame after its next load,   | MISSED in STATUS. A swap       | and request, all 16 copies on   |
|     |          | ahead of the column's planned      | clears LOADED, and a load      | one frame)                      |
|     |          | frame.                             | cancels an armed swap and sets |                                 |
|     |          |                                    | MISSED.                        |                                 |
+-----+----------+------------------------------------+--------------------------------+---------------------------------+
| R15 | high     | If ``hresetn`` were released       | No change. The release of      | ``+test=reset_edges`` (a write  |
|     |          | through a synchronizer, the slave  | ``hresetn`` acts at once (see  | and a read in the first cycle   |
|     |          | would stay in reset two cycles     | R12), so the first address     | after ``hresetn``, also in test |
|     |          | after the pin rose, and a transfer | phase is sampled, waits for    | mode)                           |
|     |          | in the first cycle would be lost   | the crossing and completes     |                                 |
|     |          | with OKAY.                         | with its own response.         |                                 |
+-----+----------+------------------------------------+--------------------------------+---------------------------------+
| R16 | high     | Were CLIP zeroed by a clear, a     | No change. At the clear's edge | ``+test=bulk_delay``, part      |
|     |          | clip taken at the clear's own edge | CLIP loads ``clip_hit``, so    | ``clip_clear``: one clipping    |
|     |          | would be lost: a sample saturates  | CLIPPED and CLIPS are both 0   | cycle at the clear's edge       |
|     |          | on the pins in the cycle that the  | or both 1. The interface       | (check ``after a clear with a   |
|     |          | clear's edge ends, and CLIP then   | definition, section 7.5, lists | clip 0 cycles from its edge``)  |
|     |          | reads CLIPPED 0 and CLIPS 0.       | the outcomes.                  |                                 |
+-----+----------+------------------------------------+--------------------------------+---------------------------------+
| R17 | medium   | Were the clip taken from the       | No change. ``clip_hit`` is a   | ``+test=bulk_delay``, part      |
|     |          | output stage's sums, it would be   | register, high while the       | ``clip_clear``: one clipping    |
|     |          | counted one edge before its        | clipping samples are on the    | cycle before the edge and one   |
|     |          | samples reach the pins. A clip     | pins, and CLIP takes it at the | after it (the same check at     |
|     |          | that software sees on the pins in  | edge that ends that cycle.     | distances -1 and 1), and the    |
|     |          | the cycle that a clear ends would  |                                | model's self-test               |
|     |          | then be cleared.                   |                                |                                 |
+-----+----------+------------------------------------+--------------------------------+---------------------------------+
| R18 | medium   | The clear's edge cannot be seen at | The interface definition,      | ``+test=bulk_delay``, part      |
|     |          | the pins, and the interface        | section 7.5, ties the clear's  | ``clip_clear``: the edge is     |
|     |          | definition gave no cycle in which  | edge to a SHIFT write with the | measured with a timed SHIFT     |
|     |          | a SHIFT write shows, so no test    | same timing and states that    | write before and after the      |
|     |          | could place a clip next to a clear | its first rescaled samples are | clears (check ``timed write     |
|     |          | and check R16 or R17.              | on the pins two cycles after   | moved``)                        |
|     |          |                                    | its edge.                      |                                 |
+-----+----------+------------------------------------+--------------------------------+---------------------------------+
| R19 | high     | ``rst_n`` falls while clipping     | No change. The reset has       | ``+test=reset_clk`` (checks     |
|     |          | samples flow, so ``clip_hit`` can  | priority in CLIP and in        | ``after rst_n in traffic``,     |
|     |          | be high at the first edge of the   | ``clip_hit``, and each slot's  | ``after rst_n during a load``   |
|     |          | reset. Were CLIP to take it there  | clip is qualified by its own   | and ``after rst_n in test       |
|     |          | and keep it, or were the sums'     | sum's valid, which the reset   | mode``) and                     |
|     |          | valid left out of the reset, CLIP  | clears.                        | ``+test=r1_reset_in_flight``    |
|     |          | would show a clip after the reset  |                                |                                 |
|     |          | with zero taps.                    |                                |                                 |
+-----+----------+------------------------------------+--------------------------------+---------------------------------+
| R20 | high     | Were CLIP reset by ``hresetn`` as  | No change. CLIP is in the clk  | ``+test=reset_hclk``:           |
|     |          | well, for example through the      | domain and is reset by         | ``hresetn`` with no samples in  |
|     |          | crossing's reset, a fabric reset   | ``rst_n`` only.                | flight (check ``after hresetn   |
|     |          | alone would clear it, and software |                                | alone``), and reads of CLIP     |
|     |          | would see no clips although        |                                | after each ``hresetn`` while    |
|     |          | samples saturated.                 |                                | samples flow                    |
+-----+----------+------------------------------------+--------------------------------+---------------------------------+
| R21 | medium   | ``rst_n`` reaches the clk domain   | No change. The reset has       | ``+test=bulk_delay``, part      |
|     |          | at the edge of a clear, with a     | priority and holds for at      | ``clip_clear`` (``rst_n`` timed |
|     |          | clip in that cycle. Had the clear  | least four edges, so a clear   | to the clear's edge: ERROR,     |
|     |          | priority, CLIP would load that     | cannot outlast it. The clear's | then check ``after rst_n at the |
|     |          | clip at the reset's first edge.    | transfer ends with ERROR.      | edge of a clear``) and          |
|     |          |                                    |                                | ``+test=r1_reset_in_flight``,   |
|     |          |                                    |                                | round 3                         |
+-----+----------+------------------------------------+--------------------------------+---------------------------------+
| R22 | high     | Were every write of 0x1010 a       | No change. Only a write with   | ``+test=ahb_errors``: writes of |
|     |          | clear, a write of 0, or of a value | bit 0 set clears CLIP. Bits    | 0 and FFFFFFFE (check ``after   |
|     |          | read back with bit 0 clear, would  | 15:1 read as zero, and bits    | writes that must not clear      |
|     |          | lose the status, and writes to     | other than bit 0 ignore        | it``), and ``+test=vectors``:   |
|     |          | bits 31:16 could change the count. | writes.                        | writes of 0, FFFFFFFE and       |
|     |          |                                    |                                | FFFFFFFF against the model      |
+-----+----------+------------------------------------+--------------------------------+---------------------------------+
| R23 | high     | The release 1.0 decode marked      | No change. The slave answers   | ``+test=ahb_errors``: the       |
|     |          | 0x1010 to 0x1FFF unmapped by       | ERROR above 0x1010, and the    | unmapped list from 0x1014 to    |
|     |          | address bits 11:4. A decode        | register block decodes 0x1010  | 0x1FFC and eight addresses one  |
|     |          | widened by one bit would map       | exactly. 0x1014 to 0x1FFF stay | bit from 0x1010, read and       |
|     |          | 0x1010 and also alias it at        | unmapped.                      | write, each ERROR with CLIP     |
|     |          | 0x1030, 0x1050 or 0x1810, where a  |                                | unchanged                       |
|     |          | stray write would clear CLIP with  |                                |                                 |
|     |          | OKAY.                              |                                |                                 |
+-----+----------+------------------------------------+--------------------------------+---------------------------------+
| R24 | medium   | Were the size checked after the    | No change. The slave rejects   | ``+test=ahb_errors``: sizes 0,  |
|     |          | register decode, a byte or         | the size in the address phase, | 1 and 3 to 7 and offsets 1 to 3 |
|     |          | halfword write of 1 to 0x1010      | so no request reaches the clk  | at 0x1010, read and write, each |
|     |          | would clear CLIP.                  | side.                          | ERROR with CLIP unchanged       |
+-----+----------+------------------------------------+--------------------------------+---------------------------------+
| R25 | medium   | A read while clips are counted.    | No change. The response word   | ``+test=workload``: reads of    |
|     |          | Were the read data sampled again   | is loaded once, at the access  | CLIP while samples flow, each   |
|     |          | after the access edge, bits of two | edge, and held until the       | equal to the model at one clk   |
|     |          | counts could mix, for example      | acknowledge returns.           | edge between request and        |
|     |          | 0x00FF and 0x0100 read as 0x01FF.  |                                | response                        |
+-----+----------+------------------------------------+--------------------------------+---------------------------------+
| R26 | medium   | Were CLIPS a plain 16-bit counter, | No change. CLIPS stays at      | ``+test=workload``: 65,600      |
|     |          | it would wrap after 65,536         | 65,535.                        | saturated cycles after a clear  |
|     |          | clipping cycles (66 us of          |                                | (check ``after 65,600 saturated |
|     |          | saturated output) and read as a    |                                | cycles``)                       |
|     |          | few clips.                         |                                |                                 |
+-----+----------+------------------------------------+--------------------------------+---------------------------------+
| R27 | high     | The scoreboard modelled a read of  | The scoreboard keeps CLIP as   | ``+test=workload`` (reads of    |
|     |          | CLIP without a clear. After a      | it stood before each edge. A   | CLIP while samples flow, and    |
|     |          | first read returned N and cleared  | read returns that word and     | part ``clip_reads``) and        |
|     |          | CLIP, every later read was checked | then loads the clip of its own | ``+test=reset_hclk``            |
|     |          | against N plus new clips and       | edge, as a clear by a write    |                                 |
|     |          | failed. Returning the old word and | does.                          |                                 |
|     |          | then loading the clip of the       |                                |                                 |
|     |          | read's edge from the state after   |                                |                                 |
|     |          | that edge counts that clip twice,  |                                |                                 |
|     |          | and an RTL that does so would      |                                |                                 |
|     |          | pass.                              |                                |                                 |
+-----+----------+------------------------------------+--------------------------------+---------------------------------+
| R28 | high     | The model and the vector file      | The model clears on a read.    | ``+test=vectors`` and the       |
|     |          | followed release 1.1: a read, a    | The program writes 0 and       | model's self-test               |
|     |          | write of 0 and a second read       | FFFFFFFE after a clipping      |                                 |
|     |          | expected the same word, which the  | stream with no read before     |                                 |
|     |          | new RTL returns as 0. Once         | them, and each clear by a      |                                 |
|     |          | corrected, writes of 0 that follow | write follows clips. The       |                                 |
|     |          | a read would find nothing to clear | vectors were generated again.  |                                 |
|     |          | and prove nothing.                 |                                |                                 |
+-----+----------+------------------------------------+--------------------------------+---------------------------------+
| R29 | high     | Two directed checks read CLIP as a | No reference read. The checks  | ``+test=reset_hclk`` and        |
|     |          | reference and expected the same    | count the clips at the pins,   | ``+test=ahb_errors``            |
|     |          | word after ``hresetn`` and after   | read CLIP once against that    |                                 |
|     |          | writes that must not clear it.     | count, and require a second    |                                 |
|     |          | With the read clear both read 0,   | read to give 0.                |                                 |
|     |          | and expecting 0 would pass a       |                                |                                 |
|     |          | design that clears on ``hresetn``  |                                |                                 |
|     |          | or on a write of 0.                |                                |                                 |
+-----+----------+------------------------------------+--------------------------------+---------------------------------+
| R30 | medium   | The interface definition said that | Section 7.5 now defines one    | A document fix. The table is    |
|     |          | a read returns CLIP as it stands   | edge R for the read data and   | checked under R31               |
|     |          | after an edge R, so a clip in the  | the clear, with a table of a   |                                 |
|     |          | cycle that R ends would be         | single clip next to it.        |                                 |
|     |          | returned. The plan returns it      | Sections 7.1, 7.2, 8.3, 9.1,   |                                 |
|     |          | after the read, in the register.   | 9.2 and the specification,     |                                 |
|     |          | Both cannot stand.                 | section 3.3, follow.           |                                 |
+-----+----------+------------------------------------+--------------------------------+---------------------------------+
| R31 | medium   | No run placed a read next to a     | No change. A timed read, its   | ``+test=bulk_delay``, part      |
|     |          | clip. A read clear that loads 0    | edge measured with a SHIFT     | ``clip_clear``                  |
|     |          | (loses the clip of R's cycle),     | write, with one clip in the    |                                 |
|     |          | read data taken after the clear    | cycle before, in and after the |                                 |
|     |          | (counts it twice) or a clear one   | cycle that R ends.             |                                 |
|     |          | edge late would all pass.          |                                |                                 |
+-----+----------+------------------------------------+--------------------------------+---------------------------------+
| R32 | medium   | A read of CLIP cut by ``hresetn``  | No change in the RTL. The      | ``+test=bulk_delay``, part      |
|     |          | after it reached the clk side      | interface definition, section  | ``clip_clear``: three reads cut |
|     |          | clears CLIP at R, and the host     | 9.2, and the integration notes | by ``hresetn``, then the count  |
|     |          | gets no data. No run had this      | state the loss.                | from R's cycle on               |
|     |          | case.                              |                                |                                 |
+-----+----------+------------------------------------+--------------------------------+---------------------------------+
| R33 | medium   | The bench read with 0 on           | No change in the RTL, whose    | ``+test=ahb_errors``: reads of  |
|     |          | ``ahb_wdata``, so every read had   | read clear ignores the data.   | CLIP with all ones and with     |
|     |          | ``access_wdata[0]`` low. A decode  | The bench reads CLIP with all  | random data on ``ahb_wdata``;   |
|     |          | ``access_write ==                  | ones and with random data in   | ``+test=workload``, part        |
|     |          | access_wdata[0]`` passed every     | the data phase.                | ``clip_reads``, with such data  |
|     |          | run, yet a read with bit 0 high on |                                | on its reads                    |
|     |          | the bus would not clear.           |                                |                                 |
+-----+----------+------------------------------------+--------------------------------+---------------------------------+
| R34 | low      | A read of CLIP that answers ERROR  | No change. The counts taken    | ``+test=r1_reset_in_flight``,   |
|     |          | can have passed R when ``rst_n``   | are ones that ``rst_n`` clears | round 4: a CLIP read cut by     |
|     |          | cuts it, and ``rst_n`` may clear   | anyway. Section 9.1 states it. | ``rst_n`` (ERROR or OKAY, then  |
|     |          | the acknowledge before ``hclk``    |                                | 0), and ``+test=bulk_delay``,   |
|     |          | sees it, so a read completed on    |                                | part ``clip_clear``: ``rst_n``  |
|     |          | the clk side can still answer      |                                | one to six edges after R        |
|     |          | ERROR.                             |                                |                                 |
+-----+----------+------------------------------------+--------------------------------+---------------------------------+
| R35 | low      | At 65,535 with a clip every cycle  | No change. Section 7.5 states  | ``+test=workload``: one read in |
|     |          | a read returns FFFF0001 and leaves | the meaning of 65,535.         | a second saturated stream       |
|     |          | 00010001, so 65,535 means 65,535   |                                | (FFFF0001), then the count      |
|     |          | or more. No run read CLIP while    |                                | since its edge, then 0          |
|     |          | the count was saturated.           |                                |                                 |
+-----+----------+------------------------------------+--------------------------------+---------------------------------+
| R36 | medium   | Software of release 1.1 loses      | No change in the RTL. The      | No run. ``+test=workload``,     |
|     |          | counts: two reads to fetch flag    | integration notes, section     | part ``clip_reads``, mixes      |
|     |          | and count, a read followed by a    | 9.3, ask for one read into a   | reads and write clears against  |
|     |          | write-back, or two agents that     | variable, no write-back and    | the model                       |
|     |          | read CLIP each get only part of    | one owner.                     |                                 |
|     |          | the count.                         |                                |                                 |
+-----+----------+------------------------------------+--------------------------------+---------------------------------+
| R37 | medium   | A debugger view, a dump of the     | No change in the RTL, which    | ``+test=ahb_errors``: reads of  |
|     |          | register page or a burst through   | clears on an accepted 32-bit   | 0x100C, 0x1010 and 0x1014 back  |
|     |          | 0x1010 reads CLIP and clears it,   | read of 0x1010 only. The       | to back while clipping, then    |
|     |          | and a master that drops a burst on | integration notes ask for CLIP | the count after them, summed    |
|     |          | the ERROR at 0x1014 drops the      | to be marked as                | against the pins                |
|     |          | count too.                         | read-sensitive.                |                                 |
+-----+----------+------------------------------------+--------------------------------+---------------------------------+
| G1  | high     | The sample registers end the worst | The two paths are budgeted as  | Slack by class at placement,    |
|     |          | internal path (``cfg_shift``       | one deficit. A register is     | tree, global route and on the   |
|     |          | through shift, round and saturate, | clocked early only where the   | final layout (runs 53 to 56 and |
|     |          | -98 ps at 0.833 ns) and start the  | stage that feeds it has placed | 61 to 66, run records 17 to     |
|     |          | sample port path (-52 ps). Clocked | slack, and the static          | 19), and the grade's whole      |
|     |          | 25 ps early, they give -123 ps on  | configuration registers may    | sign-off runs 67 and 68         |
|     |          | the internal path and -27 ps at    | share the early branch.        |                                 |
|     |          | the ports, so the sum stays        |                                |                                 |
|     |          | -150 ps.                           |                                |                                 |
+-----+----------+------------------------------------+--------------------------------+---------------------------------+
| G2  | high     | Sign-off requires a buffer at      | One port buffer beside each    | The grade's sign-off electrical |
|     |          | every port that switches. With the | flop at the pin, SLVT first.   | check and output setup slack    |
|     |          | flops driving the pins, the 321    | Clock lateness, OCV,           | (runs 63, 67 and 68), and the   |
|     |          | sample ports and the sync outputs  | clock-to-output and the buffer | sample port slack of runs 53 to |
|     |          | fail the electrical check.         | fit in 153 ps.                 | 66 (run records 17 to 19)       |
+-----+----------+------------------------------------+--------------------------------+---------------------------------+
| G3  | medium   | At 0.833 ns the bench puts         | Both ``clk`` halves are an     | Every bench run at both         |
|     |          | ``hclk`` edges on ``clk`` edges    | even number of ps (416 at      | periods, with the bench's own   |
|     |          | once every 2,000 clk cycles,       | 0.833 ns), ``hclk`` is high    | check that no two edges meet    |
|     |          | because at 1 ps resolution the two | for 1,000 ps and low for       |                                 |
|     |          | periods have no common factor.     | 1,002 ps from an odd start,    |                                 |
|     |          | With ``hclk`` at exactly 2,000 ps, | and fabric events are timed on |                                 |
|     |          | the bench would see one phase only | ``hclk`` edges.                |                                 |
|     |          | at 1.0 ns.                         |                                |                                 |
+-----+----------+------------------------------------+--------------------------------+---------------------------------+
| G4  | medium   | A die of 224.10 x 111.51 um        | Goals on ``die_width_um`` and  | The grade's sign-off goals on   |
|     |          | (24,989.4 um2), or the outline     | ``die_height_um`` in the       | die_width_um and die_height_um, |
|     |          | turned by 90 degrees, passes       | grade's limits.                | in the whole runs 63, 67 and 68 |
|     |          | ``die_area_um2`` but changes the   |                                |                                 |
|     |          | column pitch.                      |                                |                                 |
+-----+----------+------------------------------------+--------------------------------+---------------------------------+
| P1  | high     | A gated memory clock does not fit  | A planned gated branch per     | ``make GRADE=1200               |
|     |          | the clock method that was built.   | memory (a tap buffer, the gate | check-clock-tree`` and the      |
|     |          | The memory clock pins were taken   | and one buffer), fed high      | sign-off's clock and hold items |
|     |          | off the clock net before the tree  | enough up the tree that the    | on the grade's final layout     |
|     |          | and hung on a buffer at a register | pins land inside 300 to 350 ps |                                 |
|     |          | leaf after it. Behind a gate the   | at SS. Every memory clock pin  |                                 |
|     |          | net has no register leaf, an ICGx1 | is a sink of the project's     |                                 |
|     |          | cannot drive a file's two clock    | clock tree check, and hold     |                                 |
|     |          | pins (50 fF) or a store's pin      | into the first file is checked |                                 |
|     |          | inside the window, and an ICG adds | again.                         |                                 |
|     |          | about 50 ps at SS.                 |                                |                                 |
+-----+----------+------------------------------------+--------------------------------+---------------------------------+
| P2  | medium   | Sign-off measures power and drop   | The power probe at delay 64 on | The power and drop probes at    |
|     |          | with both bulk-delay files         | the final netlist and          | delay 64 in run records 20 and  |
|     |          | stopped, because the workload runs | parasitics, with the drop      | 24; ``make GRADE=1200           |
|     |          | at delay 0. A chip that budgets    | probed at that power. The      | check-power-listed`` and its    |
|     |          | the signed-off figure understates  | README gives that figure as    | bad case, which hold the probe  |
|     |          | a column of 16 copies by up to     | the power to budget.           | to the figure listed            |
|     |          | about 207 mW.                      |                                |                                 |
+-----+----------+------------------------------------+--------------------------------+---------------------------------+
| P3  | medium   | A gating check at delay 0 cannot   | The gating check also reads    | ``make GRADE=1200               |
|     |          | see a wrong gate on the second     | the bulk-delay run and a sweep | check-gating`` and its bad case |
|     |          | file. Enabled on any delay other   | of every delay, and holds each | ``check-gating-bad``, which     |
|     |          | than 0 instead of 32 or more, it   | file's clock to the delays     | must fail                       |
|     |          | takes every edge at delays 1 to    | that use it.                   |                                 |
|     |          | 31, and no pin changes.            |                                |                                 |
+-----+----------+------------------------------------+--------------------------------+---------------------------------+
| L1  | high     | The 1.0 GHz level's build and      | Release 1.5's own              | ``make record`` (run 105) and   |
|     |          | sign-off are the release 1.0 to    | configuration (no frozen       | the release run of              |
|     |          | 1.2 chain: the release 1.0 RTL,    | table, ``rtl/`` at 1.0 ns, its | ``make signoff``; release 1.2's |
|     |          | a metal-only ``final``, the        | own synthesis as reference), a | final DEF rebuilt from 88e6797  |
|     |          | frozen table and the release 1.2   | recorded whole sign-off before | equal to an earlier build of    |
|     |          | synthesis as reference. A gated    | the release run, and releases  | the same commit (run 97)        |
|     |          | new layout fails ``frozen``,       | 1.0 to 1.2 rebuilt from a      |                                 |
|     |          | ``equiv`` and ``record``.          | checkout of 88e6797.           |                                 |
+-----+----------+------------------------------------+--------------------------------+---------------------------------+
| L2  | high     | The level's own checks are keyed   | Checks keyed to the release:   | ``make checks checks-bad``,     |
|     |          | to the grade: the spare check      | no spare plan (the fix's plan  | ``check-gating``,               |
|     |          | reads the fix's plan, the reset    | is the failing case), the      | ``check-gating-bad`` and        |
|     |          | bad case cuts a net that the       | reset bad case on the kept     | ``power-probe`` on release      |
|     |          | bypass holds inactive,             | selection's functional input,  | 1.5, and the probe's baseline   |
|     |          | ``--every-sink`` is given at 1.2   | every sink judged at 1.0 GHz,  | on release 1.2 (run 99)         |
|     |          | GHz only, and the probe reads the  | and a 1.0 ns probe and gating  |                                 |
|     |          | grade's configuration.             | check with the level's limits. |                                 |
+-----+----------+------------------------------------+--------------------------------+---------------------------------+
| L3  | medium   | Release 1.5's views overwrite the  | Release 1.2's abstract built   | ``check-lef-identity`` for both |
|     |          | release 1.2 abstract, so the LEF   | once from 88e6797 into a       | levels against the hashed       |
|     |          | comparison holds release 1.5       | folder of its own, its SHA-256 | reference, and                  |
|     |          | against itself.                    | committed and checked before   | ``check-lef-identity-bad`` (a   |
|     |          |                                    | each use; release 1.5's views  | pin moved, a pin out of order,  |
|     |          |                                    | in a folder of their own.      | the reference changed)          |
+-----+----------+------------------------------------+--------------------------------+---------------------------------+
| L4  | high     | Shared scripts let release 1.5     | 1.0 GHz changes in new files   | ``make check-grade-release`` in |
|     |          | move the grade's released layout,  | or behind variables whose      | a checkout of a3a9246 (runs 107 |
|     |          | which then passes its record       | defaults keep the grade's      | and 109)                        |
|     |          | within 2% while it differs from    | values, and the grade's final  |                                 |
|     |          | runs 88 and 89.                    | DEF, netlist and SPEF compared |                                 |
|     |          |                                    | byte for byte.                 |                                 |
+-----+----------+------------------------------------+--------------------------------+---------------------------------+
| C1  | high     | rst_n is low for 4.078 clk cycles, | The slave returns a reset-seen | ``+test=reset_clk`` (its short  |
|     |          | and an hclk edge 0.41 ns after the | level, and ready rises only on | pulses: 204 writes in short and |
|     |          | domain enters reset samples a      | it, with the request low       | repeated resets, each ERROR     |
|     |          | write of 9 to DELAY. The slave     | (specification, section 8.1).  | with no effect), run 113        |
|     |          | raises the request from a stale    |                                |                                 |
|     |          | ready, the domain leaves reset     |                                |                                 |
|     |          | while the request is still in its  |                                |                                 |
|     |          | synchronizer, ready rises and the  |                                |                                 |
|     |          | write is taken, while the slave    |                                |                                 |
|     |          | ends it with ERROR. DELAY reads 9. |                                |                                 |
+-----+----------+------------------------------------+--------------------------------+---------------------------------+
| C2  | high     | The bench expected either response | The bench's reset rule follows | The bench on the RTL before     |
|     |          | from any transfer within eight clk | the interface definition,      | C1's fix fails reset_clk and    |
|     |          | cycles of the rst_n fall and let   | sections 8.2 and 9.1: a        | reset_edges (run 113)           |
|     |          | an ERROR write that met a reset    | transfer sampled from edge e+2 |                                 |
|     |          | act, so the sign-off passed while  | until the domain leaves reset  |                                 |
|     |          | C1 stood.                          | ends with ERROR and changes    |                                 |
|     |          |                                    | nothing.                       |                                 |
+-----+----------+------------------------------------+--------------------------------+---------------------------------+
| C3  | high     | rst_n is low for 4.078 cycles,     | The clk side raises a reset    | ``+test=reset_clk`` (its        |
|     |          | hclk stops a few edges after rst_n | query after each rst_n, and    | stop_before_ready part: 144     |
|     |          | rises with a write of 9 to         | reset seen answers only it: it | rounds at each period, none     |
|     |          | DELAY on the bus, and a second     | clears while the query is low  | acts; on release 1.6's RTL 6    |
|     |          | pulse falls in the stop. Reset     | and sets, while it is high, on | act at either period), runs     |
|     |          | seen still holds the first pulse's | ready low with no request up   | 124 and 127                     |
|     |          | level, ready rises during the      | (specification, section 8.1).  |                                 |
|     |          | stop, and the write sampled at the |                                |                                 |
|     |          | restart ends with ERROR and is     |                                |                                 |
|     |          | executed. DELAY reads 9.           |                                |                                 |
+-----+----------+------------------------------------+--------------------------------+---------------------------------+



The testbench runs are selected by the ``+test`` plusarg. The other entries
name sign-off checks and the flow's own checks, whose figures are kept in
runs/.

The findings R12 to R15 came from a second reading of the plan against the
requirements, after the first layout had been signed off. R12 and R14 were
faults of the design and were fixed. R13 and R15 held for the plan as
written but not for the design, whose words had no reset and whose
``hresetn`` release had no synchronizer. Each was then run on the design
before and after the fix (record 13 in runs/).

The findings R16 to R26 came from a reading of the change plan of release
1.1, which adds the CLIP register at 0x1010. The reading looked for failing
cases at the cycle in which a clear meets a clip, at the resets and at the
access path, and checked each against the plan and the changed RTL. Only
R18 needed a change, to the interface definition, which now gives the cycle
in which a SHIFT write shows on the pins. The others hold for the plan as
written, and each is covered by the run named in the table.

The findings R27 to R37 came from a reading of the change plan of release
1.2, in which a read of CLIP clears it. The reading worked the read against
a clip in the cycles around its edge, reads cut by either reset, reads that
the bench itself issues and reads that software or a debugger may issue
without meaning to. The RTL held in every case. R27 to R29 were faults of
the bench, the model and the vectors, which still followed release 1.1,
and were fixed with the release. R30 needed a change to the interface
definition. The others hold for the plan as written, and each is covered
by the run named in the table, R36 and R37 also by the integration notes,
section 9.3.

The same reading also held that sign-off in ``shift`` mode leaves every
register behind a clock gate untimed, because the mode holds the gates'
test enable at 1. That holds for the flow's timer (R7) but not for
sign-off's, which propagates the clock through the open gates. In the
sign-off run of record 13 every one of the 7,012 registers is a clock sink
in ``shift`` mode, and all 7,000 scan flops have a hold check at their scan
input, the gated ones included. The worst of these, +12.0 ps at FF, ends
at ``u_ahb.host_write`` behind the gate ``u_gate_address``.

None of the findings P1 to P3 needed a change to the RTL of release 1.4.
P1 needed a new way of clocking the memories in the layout, P2 a different
power figure for the chip to budget, and P3 a gating check that reads the
bulk-delay run as well as the workload.

None of the findings L1 to L4 needed a change to the RTL. Each asked for a
change to the build, the checks or the release run, so that release 1.5
is judged as a new layout from ``rtl/``, against release 1.2's abstract,
while the grade's release 1.4 layout cannot move.

3 Open coverage
===============

The failing case of R2 needs a transfer waiting behind a running version
load. At the specified clocks a load lasts 6 clk cycles and transfers reach
the clk side at least 16 cycles apart, so no transfer meets a load from the
AHB port. The run named for R2 therefore checks the hresetn sequence and
the read's own response, but not a write held behind a load. The findings
R7 to R11 are covered by the runs named above, whose figures are in runs/.

The bench sees the design only at its pins. For R13 it therefore cannot
tell whether the clk side completed a transfer before ``rst_n``, so the rule
that such a transfer keeps its normal response is checked in one direction
only: an OKAY write took effect, and an OKAY read returned the data from
before the reset. For R14, a request in the very cycle of a load start
shows the same STATUS as one during the load. The sweep puts a request in
every clk cycle across the load and checks each outcome, but it cannot show
which trial met the load start's cycle.

The clear of CLIP (R16 to R18) cannot be seen at the pins. The bench finds
its edge with a SHIFT write of the same timing, measured before and after
the clears, and relies on the two writes taking the same path. For R19, a
``clip_hit`` without its reset gives the same pins and reads, because the
reset holds for more than one edge and also clears the sums' valid. At
TAPS = 32 no sum reaches the limits of shift 5, since the largest is 12,288.
The limits of shifts 0 to 4 are met exactly in each of the 16 slots, on both
parts (``+test=vectors``). Reads of CLIP while samples flow are checked
against the model at every clk edge between request and response, since
the bench cannot tell which edge the read used.

The read clear of release 1.2 is found, like the write clear, with a timed
SHIFT write. A read cut by ``rst_n`` one edge after its edge R can answer
ERROR at one ``hclk`` phase although the clk side executed it (interface
definition, section 9.1). The timed reads of ``+test=bulk_delay`` meet only
the phase that answers OKAY, and the round of ``+test=r1_reset_in_flight``
answered ERROR at seed 1, so each outcome is met by one run only. No RTL
fault was found that only the cases of R34 or R37 catch, since ``rst_n``
clears CLIP in any case and 0x1014 never reaches the clk side.

The gating check of P3 reads the activity of RTL simulation, not of the
final netlist. The bench's bulk-delay run visits delays 0 to 5, 30 to 34,
40 and 62 to 64, so each band of the specification, section 2.4, is met at
its edges; the sweep of the power probe bench visits every delay from 0 to
64, and its bad case is found at delay 10 among the others.
