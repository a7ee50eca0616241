Crenel-LCR plan
===============

Crenel-LCR is the long-code handover resolver of the data-relay user transponder. Once tracking holds the short code on the command rail, we correlate the range rail against all 256 epoch-aligned phases of the long code, keep the four strongest, dwell again on those four and confirm a winner when it beats the runner-up by a programmable ratio. The winner's phase index goes back to tracking, which loads it at the next epoch.

The block is hardened on IHP SG13G2 at 115 MHz in two levels. Four copies of the correlator tile ``lcr_tile`` (``u_tile0`` to ``u_tile3``, 64 hypotheses each) sit under the top ``crenel_lcr``, which holds the long-code feeder, the sample broadcast, the energy store, search and verification, the handover, the APB4 slave and the SRAM BIST. Everything seen at the ports and in the registers is fixed in "Crenel-LCR interface". This plan gives the structure behind it, with the sizes and margins that decide it.

Function
--------

A run is ``DWELL_SEARCH`` search periods followed by ``DWELL_VERIFY`` verification periods, where a period is the span between two epoch strobes (1,023 chips, two samples a chip).

* In search, every tile correlates its 64 phases on every sample. The sum of phase ``p`` in period ``n`` counts towards hypothesis ``h = (p - n) mod 256``, because a correct hypothesis moves on by one phase per period.
* After the last search period the best four hypotheses become the candidates. In each verification period ``n``, candidate ``h`` is correlated at phase ``(h + n) mod 256`` only.
* The decision compares the largest verification energy ``E1`` with the second largest ``E2`` and confirms when ``E1 > E2`` and ``16 E1 >= RATIO E2``.
* A confirmed winner ``h`` is handed over as ``(h + n_next) mod 256``, where ``n_next`` is the next period to start after the decision.

The exact rules for ranking, ties, the decision and the handover are in "Crenel-LCR interface", section "The run", and the reference model implements them.

Formats
~~~~~~~

* Samples are 4-bit two's complement (-8 to 7). A long-code chip of 1 negates the sample, and each product lies in -8 to +8.
* A period sum covers at most 1,024 chips, since chip 1,024 is an error. Its magnitude is at most 2,048 x 8 = 16,384, and at 1,023 chips 2,046 x 8 = 16,368. The sums are held as 16-bit two's complement, which leaves a spare bit. Chip 1,023 has a code of 0 in every phase of the test code only, and a real table may set it.
* Energy is the unsigned sum of magnitudes over the dwell. With 4-bit DWELL fields an energy is at most 15 x 16,384 = 245,760 and fits 18 bits. We keep 32 bits, as the register map shows.
* The decision multiplies a 32-bit energy by ``RATIO`` (8 bits) or by 16 and compares 40-bit products. Nothing is rounded anywhere, and every result is bit-exact.

Long code for tests
~~~~~~~~~~~~~~~~~~~

The processor loads the real table. For tests we generate our own long code from an 18-bit Fibonacci LFSR with the recurrence ``a[k+18] = a[k+11] xor a[k]`` (characteristic polynomial x^18 + x^11 + 1, primitive, period 262,143). The state holds ``a[k]`` to ``a[k+17]`` with ``a[k]`` in bit 0, ``a[k]`` is the output bit, and the seed is state 1. Chip ``c`` of phase ``p`` is ``a[1023 p + c]`` for ``c`` below 1,023, and chip 1,023 is 0. The sequence does not repeat within the 261,888 bits that the table takes.

Rates
-----

Tracking offers 3.08 Mchips/s at two samples a chip, 6.16 Msamples/s, which is one sample every 18.67 cycles of ``core_clk`` on average.

A tile has ``LANES`` lanes and takes ``ceil(64 / LANES)`` cycles a sample in search. We planned four lanes, 16 cycles a sample, 7.19 Msamples/s, 17% above the offered rate. Trial synthesis then set ``LANES`` to 5 (see "Sizes"), which takes 13 cycles a sample, 8.85 Msamples/s, 44% above it. Either rate holds only if samples are issued back to back while they wait in the queue, which the credit scheme of the broadcast provides (below).

Period budget
~~~~~~~~~~~~~

=====================================  ==============  ==============
item                                    four lanes      five lanes (built)
=====================================  ==============  ==============
2,046 samples                           32,736 cycles   26,598 cycles
dump of the closing period              512 cycles      512 cycles
pipeline, sort and candidate load       about 50        about 50
total                                   33,300 cycles   27,160 cycles
time at 8.695 ns                        289.5 us        236.2 us
period at 3.08 Mchips/s                 332.1 us        332.1 us
margin                                  12.8%           28.9%
=====================================  ==============  ==============

The dump takes 512 cycles because each of the 256 words is a read, an add and a write of one energy word, two cycles of the single-port SRAM.

Epoch stall
~~~~~~~~~~~

At each epoch the bank stops taking samples while the closing period is dumped. Counted from the arrival of the epoch sample, the stall is:

* up to 13 cycles for the sample in progress (16 at four lanes),
* about 10 cycles to issue the dump and pass the tile boundary,
* 512 cycles of dumps into the energy store,
* about 20 cycles for the last words, the dump credit and the first update,
* at the end of the search, a few cycles to finish the sort and load the candidates, with the tile empty.

That comes to about 560 to 600 cycles. We design for 600.

Sample queue
~~~~~~~~~~~~

During a 600-cycle stall, 600 / 18.67 = 32 samples arrive at the mean rate. After the stall the queue drains at 1/13 - 1/18.67 samples a cycle, one sample every 43 cycles, so 32 samples are gone after about 1,400 cycles (3,600 cycles at four lanes, still a tenth of a period). The queue therefore peaks once a period, at the epoch.

We give the queue 48 entries. The 16 beyond the mean backlog absorb bunching, since tracking may send samples as close as one a cycle for short stretches. At the mean rate 48 entries hold a stall of 47 x 18.67 = 877 cycles. The stall must stay below that, and we plan 600.

The reference model has a rate-level queue estimate of the workload run (``queue_model``). With 13 cycles a sample and a 600-cycle stall it peaks at 33 entries, with a longest wait of 600 cycles, and at a stall of 877 cycles it reaches 48. It does not model the RTL's pipeline, and the testbench's ``queue_peak`` can differ from it by a few entries.

Latency bound
~~~~~~~~~~~~~

``SAMPLES`` counts a sample once it has been issued to all four tiles. The longest wait from arrival to issue falls on the samples that arrive during the stall. A sample that arrives ``t`` cycles after the epoch sample is issued at about ``600 + 13 t / 18.67``, and its wait is at most about 600 cycles, or about 620 at the end of the search. We state the latency bound as 1,000 cycles. It is used only by the workload figure (below) and keeps a margin of 60% over the planned stall.

Workload figure
~~~~~~~~~~~~~~~

The workload run measures whether the bank keeps pace with 3.08 Mchips/s.

* The search is started ahead of the measured span, and period 0 begins at an earlier epoch (the lead-in).
* The span offers 1,000 chips at 3.08 Mchips/s, two samples a chip, with an epoch in its middle. One dump stall therefore falls inside it.
* ``kchips_per_s = (SAMPLES(end + 1,000 cycles) - SAMPLES(first)) / 2 / T / 1000``, where ``SAMPLES(first)`` is read in the cycle of the span's first arrival, ``SAMPLES(end + 1,000 cycles)`` is read one latency bound after the span's last arrival, and ``T`` is the span's duration, 1,000 / 3.08 Mchips/s = 324.7 us.

A bank that keeps pace gives 3,080, and a lost or late sample gives less. The lead-in matters because a search started at the span's first chip would waste half a period before its first epoch. The added latency bound matters because the last samples of the span are still in flight when it ends.

Every sample of the lead-in must already be counted in SAMPLES at the span's first arrival, and the run fails otherwise. A backlog left from the lead-in would be processed inside the span and counted there, so a bank that falls behind could still print more than 3,080 (the model's queue estimate gives 3,106 at 19 cycles a sample). The run also prints the queue's peak occupancy from the QUEUE register, and fails on any lost sample or wrong energy.

Data flow and pipeline
----------------------

Samples enter at the west edge, wait in the queue, pick up their code bits from the feeder and go out on the spine to all four tiles in the same cycle. At each epoch the tiles dump their sums into the energy store, and search, verification and handover work from there.

Tracking interface (``trk_if``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

* Every tracking input goes straight into a flop placed at its west pin, and every tracking output comes straight from one. These port registers are clocked from an early branch of ``core_clk`` (see "Tracking port budget").
* A sample is written into the 48-entry queue with its chip index (10 bits, counted from the epoch), its half (first or second sample of the chip) and an epoch flag. The queue is 48 x 16 = 768 flops.
* The chip count, the protocol checks and the long-period check run here, on the registered inputs.
* Samples are written only in the states WAIT to DECIDE, and samples before the first epoch of a run are dropped.
* The queue's occupancy and its peak since the start feed the QUEUE register.

Long-code feeder (``feeder``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

* Eight ``RM_IHPSG13_1P_512x64_c2_bm_bist`` hold the table, behind the ``sram_512x64`` wrapper. SRAM ``s`` holds phases ``32s`` to ``32s + 31``, and address ``a`` holds chips ``2a`` and ``2a + 1``. SRAMs ``2t`` and ``2t + 1`` therefore serve tile ``t``.
* ``A_DOUT`` goes straight into a read register placed at the macro's pins (512 flops in all), because the access time leaves too little of the cycle for anything else. The chip's half (``chip & 1``) selects 32 of the 64 bits after that register.
* The read register carries a tag, the address it was read from, and a valid bit. A sample is issued only when the valid bit is set and the tag equals its ``chip >> 1``.
* The valid bit is cleared by a core reset, by a start, by every APB table access and by BIST. Without that, the first samples after a new table would be issued with stale code whose tag still matched.
* The SRAMs' own outputs hold a read word until the next read and serve as the prefetch stage, with a tag of their own. Once the head is on the second chip of a loaded pair, the feeder reads the next pair into them. When the head moves on, the read register loads that word in one cycle, so the tag check costs no throughput in search.
* When the head's pair is neither in the register nor at the SRAM outputs, after a clear or a table access for example, the feeder reads it first.
* APB loads the table 32 bits at a time, with ``A_BM`` masking the other half of the 64-bit word, and only while the resolver is idle.

Sample broadcast (``bcast``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

* The broadcast issues one command to all four tiles in the same cycle: a sample with its 64 code bits per tile, a dump or a clear, as "Crenel-LCR interface", section "Tile ports", defines them.
* Each command passes an issue register, one register stage in the spine and one register stage beside each tile's pins. The four tiles see it in the same cycle.
* Issue is by credit. Every tile holds two commands, the one in progress and one waiting, and returns a credit strobe when one finishes. The broadcast keeps two credits for each tile and issues only when every tile has one.
* In search the round trip from a finished command to the next command in the tile's window is 6 cycles: 3 from the tile's pop to the broadcast's next issue (the tile's credit register, ``credit_in`` and the credit count) and 3 from an issue to the window (spine, pin and tile input registers). That is well under the 13 cycles of the waiting command, so samples issue exactly ``ceil(64 / LANES)`` cycles apart while they wait with their code ready. An assertion in the RTL checks this spacing wherever the older command was issued 6 or more cycles after the one before it. With a shorter gap that command reaches the windows after the one ahead of it has ended, and the spacing grows by the difference (``make check-bcast-spacing``).
* In verification a sample takes the tile one cycle, and two credits over the round trip allow about one sample every four cycles, still four times the offered rate.
* The dump command of a period is issued when the epoch sample reaches the head of the queue. It carries the index of the period it closes, kept by the broadcast as the count of epochs issued. The received count (PERIOD) can already be one ahead, since the epoch has stepped it.
* The broadcast counts issued samples into SAMPLES.

Correlator tile (``lcr_tile``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each tile correlates phases ``64t`` to ``64t + 63``. Its units are:

* ``tile_window``: the two-slot command window, holding the command in progress with its sample and 64 code bits, and the command waiting behind it, which is loaded while the current one runs.
* ``tile_lane`` (``LANES`` copies): in search, lane ``l`` updates entries ``13l`` to ``13l + 12`` (lane 4 stops at 63), one a cycle. At four lanes the span would be ``16l`` to ``16l + 15``. In verification, lane ``i`` works on the tile's candidate ``i``, whatever its entry, one sample a cycle, and lane 4 stays inactive. The cycle before an update registers the one-hot entry select and the signed addend (``+s`` or ``-s``). The select bits outside the lane's search span sit behind a clock gate of their own, and lane 4 has none. The update itself is one cycle of read mux, 16-bit add and write-back, so back-to-back updates of one entry need no bypass.
* ``tile_regfile``: 64 entries of 16 bits in standard-cell flops, with ``LANES + 1`` read and write ports (the lanes and the dump, six in all). Read muxes are AND-OR trees driven by registered one-hot selects, buffered per port. Each entry has its own clock gate, enabled when any port writes it. A lane's sum reaches the entries of its own search span directly and the other entries through a copy that stays at zero outside that lane's verification writes (see "Power"). No timing exception touches the register file.
* ``tile_dump``: on a dump command, reads each entry through its own port, sends its magnitude and writes it to zero. In search it sends all 64 entries in entry order, in verification the active lanes' entries in lane order. On a clear command it zeroes every entry and makes every lane inactive, sending nothing.
* ``tile_ctrl``: steps the lanes through a sample and hands dumps and clears on, returning a credit when each command finishes.

Energy store (``energy``)
~~~~~~~~~~~~~~~~~~~~~~~~~

* One ``RM_IHPSG13_1P_256x32_c2_bm_bist``, behind ``sram_256x32``, holds a word per hypothesis.
* The unit takes the four tiles' dump words round robin. A word of phase ``p`` from period ``n`` goes to hypothesis ``h = (p - n) mod 256``, where ``n`` is the period tag that came with the dump command.
* Each word is a read, an add and a write of word ``h``, two SRAM cycles. In period 0 it is a plain write.
* The tag also tells the last search period, whose writes feed the sort, and verification, whose words go to the four VENERGY registers by ``dp_lane``.

Search and verification (``search``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

* While the last search period's energies are written, a sorted list of four (energy, hypothesis) pairs takes each new word. Words arrive round robin from the tiles, not in hypothesis order, so a word enters ahead of an equal energy only if its hypothesis is lower.
* When the last search word has been written, the list is final. For verification period ``n`` the unit maps candidate ``i`` with hypothesis ``h`` to phase ``p = (h + n) mod 256``, that is tile ``p[7:6]`` and entry ``p[5:0]``, and loads it as lane ``i`` of that tile with ``vf_*``. A load happens only while every tile holds no command, before the period's first sample is issued.
* The first verification period's samples wait in the queue until the sort is final and the candidates are loaded. The stall at that epoch is a few cycles longer than the others, which the queue covers.
* Every lane must reach every entry, because four candidates can fall in one tile.
* The decision takes the four VENERGY registers after the last verification dump. The products ``16 E1`` and ``RATIO E2`` are formed in registered steps over a few cycles, so the decision needs no multicycle path.

Handover (``handover``)
~~~~~~~~~~~~~~~~~~~~~~~

* A confirmed winner sets RESULT.PHASE to ``(h + n_next) mod 256``, where ``n_next`` is PERIOD plus one in the decision cycle.
* ``trk_phase_valid`` is held until the next epoch strobe taken from the tracking port registers. Epochs are watched here in every state, since the run has already ended by then.
* ``trk_lock`` then rises, and it holds with ``trk_phase`` until a start or a core reset.
* The handover's own registers are the output port registers, placed at the west pins on the early clock branch.

APB slave (``apb_if``)
~~~~~~~~~~~~~~~~~~~~~~

* Each access crosses into the core domain by a request toggle and an acknowledge toggle, each through a two-flop synchronizer (``sync_2ff``). Address, write data and strobes are held in ``apb_clk`` registers for the whole access, and read data and the error flag in ``core_clk`` registers until the acknowledge has been taken.
* ``apb_pready`` is low until the acknowledge returns, at least two ``apb_clk`` cycles.
* The registers live in the core domain. Status is readable at any time, and the code table and the energy store are accessible only while the resolver is idle.
* ``irq`` is a level, synchronized into ``apb_clk`` and driven from a register there.
* The reset rules of this crossing are in "Resets".

SRAM BIST (``mbist``)
~~~~~~~~~~~~~~~~~~~~~

A March C- controller drives all nine SRAMs through their ``A_BIST_*`` ports, with one comparator beside each SRAM. The details are in "SRAM BIST" below.

Wrappers
~~~~~~~~

SRAMs, clock gates and synchronizers sit behind ``sram_512x64``, ``sram_256x32``, ``clock_gate``, ``sync_2ff`` and ``reset_sync``. Each SRAM's ``A_DLY`` is tied to 1.

Register-file loop
~~~~~~~~~~~~~~~~~~

The loop from an entry's flop through the 64:1 read mux, the 16-bit add and the write select back into the flop is the path that decides whether the tile closes. It gets the whole cycle:

* 8.695 ns less 0.261 ns of setup uncertainty is 8.434 ns.
* The 5% late derate on the data path leaves 8.434 / 1.05 = 8.03 ns of library delay.
* The per-entry clock gates put launch and capture on different leaves of the tree, and the early and late derates on those last stages take about 0.1 ns more.

We plan for about 7.9 ns from clock pin to setup, with the select and the addend registered a cycle before. In the trial synthesis at five lanes this loop, from a lane's select register to a register-file entry, is the latest path, and it meets the clock by the synthesis estimate of the layout with 0.02 ns to spare. It stays the first path to watch in the tile's layout.

Release 2.0 changes the loop in two places (see "Power"). Where a lane writes outside its search span, its sum passes one more gate, the AND that holds the far copy at zero, and the select bits of those entries launch from a gated clock. A gate's delay would come off the loop's margin, so the near select bits and the addends, which launch the loop on every search cycle, stay on the free clock. The far select bits launch it only in verification, and their gate is balanced by the tree against the gated entries that capture. The loop's slack at sign-off is in "Results".

Clocks and modes
----------------

=============  ===========  ==================================================
clock          period       reaches
=============  ===========  ==================================================
``core_clk``   8.695 ns     every top flop outside the APB slave, the nine SRAMs and the four tiles
``apb_clk``    25 ns        the APB slave's registers, one scan chain
=============  ===========  ==================================================

The two clocks are asynchronous. Setup uncertainty is 3% of each period (0.261 ns and 0.75 ns), hold uncertainty is 50 ps and is met at the fast corner too, and we derate cells and nets by 5% early and late.

=========  ===========================================  ==========================
mode       settings                                     timed
=========  ===========================================  ==========================
func       ``scan_en`` = 0, ``scan_mode`` = 0           both clocks at speed
shift      ``scan_en`` = 1, ``scan_mode`` = 1           both clocks at 40 ns
=========  ===========================================  ==========================

In release 2.0 most flops of both levels sit behind clock gates (see "Power"). A gate is placed early in the tree, about 0.5 ns before the flops behind it, and the tree builder balances the gated branches against the free ones. The top's tree reaches its own flops, the nine SRAMs and the four tiles' clock pins, and gives each tile's pin an earlier arrival by the tile's own insertion delay. Each code SRAM's clock pins hang on a buffer in front of its read bank's clock gate ("Mends at the ports"). The registers on both sides of the tile boundary are then clocked at about the same time. The tracking port registers have their own early branch, described next.

Tracking port budget
--------------------

The tracking interface gets 5.65 ns outside the block. That leaves 8.695 - 5.65 = 3.045 ns inside, and 2.78 ns after the setup uncertainty. That covers pin to flop, or flop to pin, and nothing else.

Port budgets count from the mean clock arrival of the port registers. The insertion delay of the main tree, which must reach the whole die, would otherwise come on top of the outside budget, since tracking clocks its own registers from the same source. We therefore clock the tracking port registers from an early branch that taps ``core_clk`` near its west pin, with an insertion delay of at most 0.6 ns at the slow corner. The port registers on that branch must lie within 0.3 ns of their mean arrival. Chip integration can count this arrival into the tracking side's budget or balance it at the chip level.

Transfers between the early branch and the main tree are timed normally, without exceptions.

* From the input registers into the queue, the main tree's later arrival adds to setup slack and costs hold, which hold buffers repair.
* Into the output registers the main tree's later launch costs setup by the difference in insertion, which we estimate at about 1.5 ns. The paths into them are an 8-bit add and a four-way choice of the winner, which fit the remaining 6.9 ns together with the wire from the search unit.

The APB ports get 11 ns outside of 25 ns and keep 13.25 ns inside after uncertainty. They need no early branch.

Tile boundary
-------------

Every signal port of the tile is registered at the tile's pins, inside the tile, and the top adds a register stage beside the tile's pins. Each direction therefore crosses at least two registers, and each side's part of the path is a flop, a short wire and the pin.

We give each side half of the period. The tile's constraints put an input and an output delay of 4.35 ns (50% of 8.695 ns) on every signal port, counted from the mean clock arrival. The top holds its own registers to the same 4.35 ns up to the tile's pins. The two budgets match and add to one period. The receiving side pays the setup uncertainty and keeps 8.695 - 4.35 - 0.261 = 4.08 ns for its pin-to-register path.

The reset is the exception. The top's synchronized core reset crosses the die from one synchronizer to four tiles and about 900 of its own pins, while each tile spreads its reset over about 1,800 pins inside. Release 2.0 gives the reset 6.0 ns outside the tile and 8.695 - 6.0 - 0.261 = 2.43 ns inside, where a tree of three levels needs about 1.3 ns. In 1.1, at 4.35 ns, the tile's repair strung its reset into a chain of eleven buffers (2.5 ns), and the top's reached the tiles through a chain of about thirty (4.8 ns), its worst setup path. Both levels now build their reset nets as trees before the repair (see "Resets").

The dump crosses this boundary by strobes and credits, not by levels.

* The tile sends a word with a one-cycle ``dp_valid`` strobe.
* The top answers each word it has taken with a one-cycle ``dp_ready`` strobe.
* Each dump starts with one dump credit. The tile sends the next word only after a ``dp_ready`` strobe.

A level valid and ready pair would be seen two register stages late on each side and would count a word twice. The single credit costs no time. The round trip from one word to the next is about 6 cycles, and the four tiles together offer about two words every three cycles, more than the one word every two cycles that the energy store takes.

Timing budgets
--------------

Slow corner, 1.08 V, 125 C.

=====================================  ===============================================================
path                                   budget
=====================================  ===============================================================
register-file loop                     8.695 - 0.261 uncertainty, less 5% derate: about 7.9 ns
``A_DOUT`` of a 512x64 SRAM            6.4 to 6.7 ns access, derated 7.0 ns, leaves 1.4 ns to a register at the pins
``A_DOUT`` of the 256x32 SRAM          5.1 to 5.3 ns access, derated 5.6 ns, leaves 2.9 ns to a register at the pins
tracking inputs and outputs            5.65 ns outside, 2.78 ns inside, from the early branch (at most 0.6 ns insertion)
tile ports                             4.35 ns on each side, matched, 4.08 ns for the receiving side
tile reset                             6.0 ns outside the tile, 2.43 ns inside for the tile's own tree
APB inputs and outputs, ``irq``        11 ns outside of 25 ns, 13.25 ns inside
spine                                  one register stage in the middle and one beside each tile, each segment a cycle
scan ports, shift                      20 ns of 40 ns
uncertainty and variation              setup 3% of each period, hold 50 ps at every corner, 5% derate early and late
port environment                       driven by ``sg13g2_buf_4``, loaded with 10 fF
=====================================  ===============================================================

Speed grade
-----------

Release 3.0 adds a 125 MHz grade: one layout at each level that meets ``core_clk`` at 8.000 ns at the slow corner and is signed off twice, at 115 MHz against the requirements and at 125 MHz as the grade. The function, the five lanes, the memories, the interface and every limit stay as in 2.1. The layout is built with the period at 8.000 ns, and the 115 MHz sign-off reads the same databases with the period at 8.695 ns.

What limits each level
~~~~~~~~~~~~~~~~~~~~~~

We timed the 2.1 databases (run signoff-09) at 8.000 ns with sign-off's extraction and ``scripts/endpoints.py``, which sorts the worst endpoints by path group and unit and splits each path into cells, wires, slew, clock latencies and setup time (run record grade-01).

=====================================  ============  ============
at 8.000 ns, slow corner               tile          top
=====================================  ============  ============
worst setup, core_clk                  -0.376 ns     -0.513 ns
endpoints that miss, core_clk          263           272
worst bounded crossing                 none          -0.391 ns
worst recovery                         -0.125 ns     -0.135 ns
recovery endpoints that miss           280           11
total negative slack                   -55.2 ns      -36.5 ns
=====================================  ============  ============

The tile's setup misses are all register-file loops (253 endpoints into ``u_regfile``, the rest in the lanes, window, dump and gates). The worst loop has 7.33 ns of data path and no wire of note: the time goes into weak cells driving wire.

* A ``nand4_1`` of the read mux drives 51 fF at 0.95 ns slew and takes 0.84 ns. On lane 3 a ``nand4_1`` and a ``nor4_1`` in series take 1.07 and 1.13 ns at 63 and 31 fF.
* The select bit's fan-out passes up to four ``buf_1`` and ``buf_2`` stages, 0.80 to 1.23 ns.
* A ``buf_1`` in the write select drives 68 fF in 0.40 ns.
* The capture clock arrives 0.06 to 0.13 ns before the launch clock.

The repair stages stopped once the loop met 8.695 ns, so none of these drivers was sized. The tile's recovery misses come from the fixed 6.0 ns input delay of ``core_rst_n``. Its tree inside the tile takes 1.47 to 1.56 ns, and 8.000 - 6.0 - 0.261 leaves 1.74 ns, less the recovery time of about 0.25 ns.

The top's misses fall into five groups.

* Feeder read, 264 endpoints, worst -0.354 ns. ``A_DOUT`` drives a ``buf_1`` with 100 fF (0.56 ns at 0.63 ns slew), and the read register stands up to 550 um from its SRAM. The SRAM's clock arrives 0.1 to 0.26 ns after the register's. The access time alone leaves 8.000 - 0.261 - 0.32 (setup) - 6.84 = 0.58 ns for the rest.
* Early branch to early branch, worst -0.368 ns (``u_trk_if.valid_in`` to ``u_handover.trk_phase``). The path runs from the tracking registers at the west edge to the handover logic 2.2 mm east and back. Two ``dlygate4sd3_1`` on the shared trunk take 2.1 ns. Hold repair placed them there for the early-to-main paths, which need about 0.9 ns of padding at the fast corner.
* Early branch to the main tree, worst -0.513 ns (``valid_in`` to ``u_regs.irq_level``): the same trunk with four delay cells (3.9 ns) and ``buf_1`` stages at up to 0.49 ns slew.
* The APB table read, 17 endpoints over the one-period bound, worst -0.391 ns: an ``a22oi_1`` drives 119 fF in 1.33 ns and a ``nand4_1`` 72 fF in 1.73 ns across 1.6 mm of the north edge.
* The core reset: ``u_core_reset`` stands at x = 2,705 um, and its release crosses 2.6 mm westward through about 25 ``buf_2`` stages of electrical repair (5.59 ns) to tile 2's pin (-0.320 ns) and to the tracking registers (-0.135 ns, 11 endpoints).

The tile's Liberty view also gives a minimum period of 8.45 ns at its clock pin, which the top checks (-0.450 ns at 8.000 ns). It follows the tile's own closure.

Budgets at 8.000 ns
~~~~~~~~~~~~~~~~~~~

The SDC derives every budget that stands for a share of the period from its period variable, ``CORE_PERIOD`` (8.695 ns when unset). Synthesis and the layout stages run with 8.000 ns. The setup uncertainty is the exception: it stays at 0.261 ns, 3% of the requirements' period and the specification's lower limit, where 3% of 8.000 ns would be 0.240 ns. Every "inside" figure below is what remains after the outside budget and the setup uncertainty.

=====================================  ===========================  ===========================
item                                   115 MHz (8.695 ns)           125 MHz (8.000 ns)
=====================================  ===========================  ===========================
setup uncertainty                      0.261 ns (3%)                0.261 ns, the specification's limit
hold uncertainty                       50 ps                        50 ps
tile ports, each side (50%)            4.35 ns, 4.08 ns to capture  4.00 ns, 3.74 ns to capture
tile reset outside the tile (69%)      6.00 ns, 2.43 ns inside      5.52 ns, 2.22 ns inside
scan and BIST ports in func (50%)      4.35 ns                      4.00 ns
asynchronous inputs to a synchronizer  4.35 ns (half a period)      4.00 ns
APB crossings, each way (one period)   8.695 ns                     8.000 ns
tracking ports, from the pin            5.65 ns out, 2.78 ns in      5.65 ns out, 2.09 ns in
early branch insertion                 at most 0.6 ns               at most 0.6 ns
APB ports                              11 ns of 25 ns               11 ns of 25 ns
scan ports, shift                      20 ns of 40 ns               20 ns of 40 ns
=====================================  ===========================  ===========================

The asynchronous inputs had a fixed 4.0 ns in 2.1. Half the period is 4.35 ns at 115 MHz and 4.0 ns at 125 MHz, and the worst of these paths has 3.8 ns to spare in 2.1.

The tile's reset keeps its 2.1 share of the period, 69%. Its minimum input delay stays 0 ns, so the removal check takes the earliest arrival. Inside the tile 2.22 ns remain after uncertainty, against 1.56 ns of tree and 0.25 ns of recovery time, so the tile's side has about 0.4 ns to spare. The top must bring its synchronized reset to each tile's pin within 5.52 ns of the mean clock arrival. Sign-off checks that at the top with the tile's recovery arc.

The tracking ports are timed from the ``core_clk`` pin, not from the mean arrival: their delays take no reference register, and sign-off holds them against the pin. With 5.65 ns outside, 2.35 ns remain inside, 2.09 ns after uncertainty. That time includes the early branch's insertion delay, so a register at the branch's bound of 0.6 ns keeps 1.49 ns for its clock-to-output, the wire and the pin buffer. Chip integration needs no allowance for the branch.

From the main tree into the tracking output registers the later launch costs about 1.8 ns at the slow corner, which leaves 8.000 - 1.8 - 0.261 = 5.94 ns, less the setup time, for the winner's choice and the add (6.63 ns at 115 MHz).

Measures and their estimated gains
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The estimates are from the grade-01 paths, before any layout run.

========  ==============================================================================  =====================================
level     measure                                                                          estimated gain at 8.000 ns
========  ==============================================================================  =====================================
both      layout stages timed at 8.000 ns, so repair sizes the drivers named above         tile loop 0.5 to 0.8 ns, top table read over 1 ns, feeder read about 0.3 ns
both      delay cells (``dlygate*``) barred from every repair but the hold repair          keeps setup repair from using a delay cell as a buffer
tile      reset budget as a share of the period                                            tile recovery from -0.125 to about +0.35 ns
top       hold padding only on the main-tree side of each fork from the early branch      2 to 4 delay cells (2.1 to 3.9 ns) off the tracking trunk
top       the feeder read path sized and placed at 8.000 ns (no region)                   about 0.3 ns on the feeder read
top       core reset synchronizer at the spine's middle, tree levels above the leaves     top reset path from 5.6 ns to about 2 ns
          in ``buf_8``
========  ==============================================================================  =====================================

* Hold padding goes after the fork. Before each hold repair of the top (after the clock tree, after global routing, and in the repair on extracted wires), the flow marks every net that lies on a path from an early-branch register to the data input of an early-branch register as untouchable. Where such a net also has a load pin outside those paths, directly on the net, a buffer takes those loads first. Scan inputs count as such loads, also on a tracking register, so every chain hop into the main tree or along the early branch can still be padded in shift. The hold repair can then pad only the branches toward the main tree, and the trunk keeps its cells. The marks are removed after each repair and set again before the next.
* The feeder read path got no region in release 3.0 (release 3.2 holds each read bank in four rows along its SRAM's pin edge, "Mends at the ports"). A region over each pair's channel for all its read registers (run crenel_lcr-04) kept every other cell out of the channels and overflowed global routing by 48,946 tracks. The read registers also feed the APB table read and the BIST compare, and their tags feed the issue decision, so moving them alone would lengthen those paths. At 8.000 ns the timing-driven placement sees the read paths as the worst of the top, and repair sizes the ``buf_1`` behind ``A_DOUT``. If the first trial still misses there, the next measure is a region of three rows along each group of eight output pins.
* The core reset's two synchronizer flops are placed at the middle of the spine, from where the tiles' pins and the tracking registers are within about 1.5 mm. The tree's upper levels, which span the die, use ``buf_8`` instead of ``buf_4``, so that the electrical repair does not string them into chains of ``buf_2``.
* The clock trees are kept as they are. The loop's capture clock is early by at most 0.13 ns, and a bound on useful skew would move the port registers of the tile, which must stay within 0.3 ns of the mean. The tile's tree is changed only if the first trial leaves the loop short by less than that skew.
* No RTL change is planned. If the loop still misses after the sizing, the next measure is a copy of the far select bit for the write select, which halves the select's fan-out. One copy for each lane and entry that misses can come to 64 flops a tile (16 entries, four lanes), against 301 spare places in the tile's chains, and every copy needs the far select bits' assertion and the far select gate.
* The tile's timing view gives the top a minimum period of 8.45 ns where the tile's own worst path at 8.000 ns needs 8.376 ns. The tile's repair therefore aims 0.1 ns beyond the period.

Risks
~~~~~

* Upsizing at the slow corner shortens paths at the fast corner. Hold is repaired after each setup repair with the margin of 0.1 ns that the SRAM inputs need, and the fast corner's hold is read after each trial.
* The early branch and the main tree differ by about 1.8 ns at the slow corner and 0.85 ns at the fast one. Every path between them keeps its hold check, and the padding lies on the main-tree side.
* Power rises with the upsizing. The grade keeps only measures whose slack it needs, and the 115 MHz span figures stay within 5.0 and 30.0 mW (2.1: 3.625 and 18.630 mW).
* The top's chains hold 3,097 ``core_clk`` flops of 3,200 and the tile's 1,699 of 2,000. The plan adds no flop at the top, and up to 64 a tile if the select copy is needed.
* Synthesis at 8.000 ns changes the tile's netlist (188,496 um2 against 188,520 um2 at 8.695 ns), and the floorplan sizes the die from it at 52%. If the die leaves 120 rows, the top's TopMetal2 strap offset is derived again from the new tile rows.
* Sign-off takes power from the workload run at the signed-off period. The bench takes its period as ``+period_ns`` and paces its samples in time, so the grade's configurations run the workload at 8.000 ns, with a power window of their own over the same 1,000-chip span.

Outcome
~~~~~~~

The first layout with these measures met the grade at both levels (run record grade-02), and run signoff-10 repeated it from a clean checkout. Sign-off's worst setup slack at the slow corner is +0.225 ns in the tile and +0.061 ns at the top at 8.000 ns, and +0.545 and +0.627 ns at 8.695 ns, with hold at +0.094 and +0.100 ns at the fast corner. The sizing alone closed the tile's loop, whose worst data path went from 7.33 to 6.74 ns. The top's worst paths at 8.000 ns are now the feeder reads of pair 3 and the early-to-early path through the handover logic, both without delay cells. No RTL change, select copy or feeder region was needed, and no ECO stage either. Power over the span is 3.618 and 18.515 mW at 115 MHz (2.1: 3.625 and 18.630 mW) and 3.728 and 19.225 mW at 125 MHz. Global routing of the top left 1,295 tracks over capacity east of tile 1, which the router cleared.

The grade is signed off by ``signoff/lcr_tile_125.toml`` and ``signoff/crenel_lcr_125.toml``. Each reads the functional SDC with ``CORE_PERIOD`` at 8.000 ns and holds a goal of a period of at most 8.0 ns. Each top configuration names the tile run whose report it reads, so the 115 MHz top counts the 115 MHz tile's power and levels.

Power
-----

Release 2.0 is the low-power spin of the 1.1 function. It keeps the ports, registers, cycle figures, throughput and every limit of 1.1, and cuts the power in operation by clock gating, a quieter register-file write path and enables that follow real use.

Span window
~~~~~~~~~~~

Power in operation is taken over the workload run's 1,000-chip span, from sign-off's ``[power]`` window at both levels. The table load over APB takes about two thirds of the run with the core idle, so an average over the whole run would credit idle gating as if it saved power in operation.

The bench prints no time, so a probe (``scripts/span_probe.sv``, ``make check-span-window``) prints the cycles in which the broadcast issues the span's first sample (SAMPLES one past the lead-in of 24) and its last (SAMPLES 2,024). They are 937,033 ns and 1,261,577 ns into the run at 8.695 ns, and 833,756 ns and 1,158,260 ns at 8.000 ns. The window of each configuration is about half a microsecond wider on each side (936,500 to 1,262,100 ns, and 833,000 to 1,159,000 ns), and ``make check-span-window`` fails if the span leaves it. The span moves whenever the table load's APB writes take longer, as they do at 8.695 ns from release 3.2 on, whose crossing takes one ``core_clk`` cycle more.

At the top each tile counts with its own run's figure over the same window (sign-off's note "each lcr_tile counts with ..."). The 1.1 top over the span was taken with ``macro_mw`` set to the 1.1 tile's span figure, since its tile run had no window.

Analysis of release 1.1
~~~~~~~~~~~~~~~~~~~~~~~

We measured 1.1 on its signed-off netlists, layouts and parasitics (run signoff-04), with sign-off's power check over the span window. ``scripts/power_groups.py`` splits each instance's power into groups: a register by its name, a gate or buffer of the data path by the registers that its output reaches (shared equally), the clock tree apart. The groups add up to sign-off's total.

==============  =========  ========  ================================================================
level           whole run  span      of which
==============  =========  ========  ================================================================
``lcr_tile``    6.18 mW    8.83 mW   sequential 3.98, clock 1.97, combinational 2.87 mW
``crenel_lcr``  45.99 mW   55.89 mW  tiles 4 x 8.83, own logic 20.57 (clock tree 6.33), SRAMs 0.03 mW
==============  =========  ========  ================================================================

The tile's figure rises by 43% in the span, where its register file is written on every cycle of a sample. Its groups over the span:

======================  =====  ======  ===============================================================
group                   flops  mW      load rate in 1.1
======================  =====  ======  ===============================================================
register file           1,024  3.26    gated per entry; 2.59 mW of it is the write data and read muxes
clock tree                     1.83
lanes: ``select``       320    1.74    every cycle; 2% of the bits change a cycle
window                  144    0.61    every cycle; the slots take a command about every 19 cycles
dump                    84     0.41    every cycle; a dump comes once a period
pin registers, in       85     0.35    every cycle; ``bc_valid`` is high 5% of the cycles
lanes: ``addend_q``     25     0.28    every cycle; the launch of the register-file loop
lanes: entries          35     0.18    every cycle; loaded once a verification period
pin registers, out      26     0.13    every cycle; ``dp_valid`` is high 0.2% of the cycles
======================  =====  ======  ===============================================================

Of the register file's 2.59 mW of data-path power, about 1.5 mW is the buffering of the lanes' sums. Each lane's 16-bit sum changes on every cycle of a sample and fans out to all 64 entries' write muxes, because in verification any lane can reach any entry, while in search a lane writes only the 13 entries of its span.

The top's own 20.57 mW over the span, by group:

=========================  =====  ======  ========================================================
group                      flops  mW      load in the span
=========================  =====  ======  ========================================================
clock tree                        6.33
``trk_if`` queue and head  736    3.31    a push about every 19 cycles
``bcast`` spine and pins   592    2.50    an issue about every 19 cycles
``energy``                 483    2.30    a dump word at the end of a period, verification words
``feeder`` read register   512    2.05    a chip pair about every 38 cycles
``search``                 366    1.81    the sort and the decision, at the end of a search
``feeder``, the rest       124    0.60
``apb_if``                 132    0.36    idle in the span
``control_regs``           65     0.33    idle in the span
``bcast``, the rest        63     0.31
``trk_if``, the rest       55     0.30
``mbist``                  44     0.22    idle outside BIST
=========================  =====  ======  ========================================================

In 1.1 every register outside the tiles' register files is clocked on every cycle, and most of them change in a few per cent of the cycles (``power_groups.py`` prints each group's change rate from the run's activity).

Goals
~~~~~

The goals are 5.0 mW for the tile and 30.0 mW for the top over the span, each tile counted at its own span figure. They stand as ``[[goal]]`` entries in both levels' sign-off configurations.

* The tile keeps on the free clock what launches the register-file loop on every search cycle: the near select bits (65) and the addends (25), with their share of the tree, about 0.6 mW. The register file itself, its read muxes and the lanes' adders switch with every sample, about 1.9 mW once the write path is quiet. That leaves about 2.5 mW for the rest, the tree and the margin within 5.0 mW, 57% of 1.1's span figure.
* Four tiles at their 5.0 mW take 20.0 mW of the top's 30.0. The top's own logic and SRAMs keep 10.0 mW, half of 1.1's 20.57, which the groups above allow: about 2,950 of its 3,193 flops load in a few per cent of the cycles.

Measures
~~~~~~~~

Each measure's estimate counts 4.4 uW for a flop clocked on every cycle at 115 MHz (its clock pin and share of the tree) times the share of cycles in which it no longer loads. The measured savings are in the run record of the spin.

* **Tile: far select bits.** A lane's select bits outside its search span change only in verification. They go behind one gate per lane, which opens for a verification hit outside the span and for the cycle after it, which clears the bit again (an assertion checks that a far bit is never left set). Lane 4, which verification never loads, keeps no far bits at all. Estimate 1.1 mW.
* **Tile: far write data.** Each lane's sum reaches the entries of its own span directly, and the other 51 entries through a copy that is held at zero unless the lane made a far hit in the cycle before (``far_write``, registered with the select). In search the copy never moves, so the fan-out to 51 entries stops switching. Estimate 1.2 mW of buffer and pin power.
* **Tile: pin, window, dump and entry registers.** The command pin fields load with ``bc_valid``, the verification load fields with ``vf_valid``, the window's two slots when they take a command, the dump unit's index, select and word fields only during a dump or a clear, the dump word's pin registers with ``word_valid``, and the lanes' verification entries with a load or a clear. Seven gates over 394 flops, estimate 1.55 mW.
* **Top: queue.** One gate per bank of 16 entries, each open on a push into its bank (1.8% of the cycles). A gate per entry would save 0.05 mW more in the banks, but its 48 gates would cost about 0.21 mW in their own clock pins. Estimate 3.1 mW, with the head, pointers and counts 0.2 mW more.
* **Top: broadcast.** The spine's sample and code load on an issue, the tile-side sample and code on the spine's valid, one gate per tile beside its pins. Estimate 2.2 mW, with the bank state and sample count 0.2 mW more.
* **Top: feeder.** One gate beside each SRAM for its 64 read-register bits, open when a chip pair, a table read or BIST loads it (1.3% of the cycles), and gates on the tags, the table write data and the table read data. Estimate 2.6 mW.
* **Top: energy store, search, registers, APB and BIST.** Dump tag, holding registers (one gate per tile), pipeline fields (which now change only when a word enters the stage), verification sums, read, sort and read-back registers; the candidate list, decision and result registers; configuration and read data; the APB crossing's held access and response; the whole BIST controller while it is idle. Estimate 4.4 mW.
* **Clock tree.** A gate sits early in the tree, and the buffers behind it switch only when it opens. With about 4,200 of the design's 11,000 flops on free clocks in 1.1 and fewer than 800 in 2.0, we expect the trees' power to fall by about half.
* **SRAM enables and read paths.** Every SRAM enable already rises only on a real access, so nothing changed there. The feeder's code select and the broadcast's code bus stay still between loads, since their source registers no longer reload.

Gates at the top: 44 on ``core_clk`` and 2 on ``apb_clk``, over 2,953 of the 3,193 flops. In the tile: 64 on the register file as in 1.1, 4 on the lanes' far bits and 7 more, over 1,592 of the tile's 1,699 flops (``make clock-tree-report``, run signoff-05). No flop was added at the top. The tile gained four (``far_write`` of lanes 0 to 3) and lost lane 4's 51 far bits, and synthesis counts 1,699 flops against 1.1's 1,747.

Gate choice and enables
~~~~~~~~~~~~~~~~~~~~~~~

* Every gate is an instance of ``clock_gate``, the kit's latch gate with its test enable on ``scan_en``, so scan shift opens every gate.
* A gate's granularity follows its group: one per bank, per SRAM or per tile, where the group's flops lie together and share a load condition. Groups under about eight flops, and registers that change on most cycles (``step``, ``addend_q``), stay on the free clock, since a gate's own clock pin costs about as much as two flops.
* Most enables are the group's own load condition, so those registers hold what they held in 1.1 on every cycle. Where the condition passes the whole register decode, the gate opens on a short superset (``start_window`` in place of ``run_start``) and the exact condition stays on the register. Five gates open less often than 1.1 loaded and rest on a property of the design. Each property is an assertion in the RTL, seen to fail on a broken copy (bench notes, section "Release 2.0: clock gating").
* Some data registers now hold their last value while their valid flag is low: the queue head, the energy pipeline fields, the dump word and the tile's command pin fields. Every reader of each takes it only with its flag.
* A gate whose flops have an asynchronous reset also opens while that reset is asserted. A simulation that starts with the synchronized reset already low sees no reset edge, and the flops behind a shut gate would then keep their start values. In silicon the term changes nothing.
* Every enable is built from existing registers through at most 16 cells, or from a tile pin. It is timed to the gate's clock pin, which sits about 0.5 ns earlier in the tree than the flops behind it, and the gate adds 0.26 to 0.36 ns at the slow corner.

Left on the free clock
~~~~~~~~~~~~~~~~~~~~~~

* The 17 tracking port registers on the early branch. A gate would add about 0.26 ns and break its 0.6 ns bound.
* State that advances every cycle, such as ``energy.slot``. Gating it would move the first dump after a core reset by one edge, which the bench checks.
* Synchronizers, reset synchronizers and the APB handshake toggles.
* The tile's near select bits and addends, which launch the register-file loop on every search cycle (see "Register-file loop").
* Single control flops and valid flags, the credit counts, and the pin registers that the top drives on every cycle (``bc_valid``, ``bc_cmd``, ``bc_verify``, the ``vf_*`` fields). The last group changes while its valid flag is low, and an exact enable would need two added flops for about 0.22 mW.

Floorplan
---------

Aspect ratios are width to height throughout.

Tile
~~~~

* The tile is a wide rectangle, 2:1, with every pin on its long north edge, toward the spine.
* Core area is the placed scan netlist's cell area divided by 0.52. We planned 200,000 um2 of cells at four lanes, which gives 384,600 um2, about 880 x 440 um.
* At five lanes the trial synthesis has 209,600 um2 of cells and 1,748 flops (see "Sizes"). Scan flops add about 14.5 um2 each, 25,400 um2 in all, and the core then needs about 451,800 um2, about 950 x 475 um.
* In release 1.1 the tile's floorplan stage measured the scan netlist (234,072 um2, 1,747 flops) and made the core 952.8 x 476.3 um, inside a die of 983.5 x 491.4 um (126 rows).
* Release 2.0's scan netlist is 213,359 um2 with 1,699 flops. The clock gates take the place of the hold muxes in front of the registers behind them, so the netlist is 9% smaller, and at the same 52% the core is 907.2 x 453.6 um, inside a die of 937.9 x 468.7 um (120 rows). At 1.1's die the tile would sit at 47%, outside the specification's 52%.
* The pins lie along the north edge, with ``bc_code`` spread in entry order over the columns that use it. The window, lane control and dump sit under the pins, and the register file below them as bit-sliced columns with the lane adders across the middle.
* The register file is wire-bound, which is why the utilization is only 52%.

Top
~~~

The four tiles stand in two rows of two in the south-west, around the spine that runs east-west from the tracking pins on the west edge into the east strip. Tiles 0 and 1 are placed in R0 below the spine, and tiles 2 and 3 in MX above it. All four pin edges then face the spine. The die follows the stack of blocks at 2:1, and comes to 3,273.6 x 1,636.7 um in release 2.0 (3,334.1 x 1,667.0 um with 1.1's taller tile).

=====================================  ==========
item (south to north)                  height
=====================================  ==========
south margin, scan and BIST pins       20 um
tiles 0 and 1                          468.7 um
spine                                  140 um
tiles 2 and 3                          468.7 um
gap to the feeder pairs                20 um
feeder pairs 0 and 1                   472.7 um
north margin                           20 um
total, on the row grid with margins    1,636.7 um
=====================================  ==========

Across, the west margin (40 um), two tiles with a 40 um channel between them and a 40 um channel to the east strip take 1,996 um. A feeder pair (784.5 um) and a column of at least 155 um for the APB slave under its pins bring the width to 2,936 um, and the 2:1 outline to 3,274 um.

* A feeder pair is one 512x64 SRAM in MX under one in R0, with their pin edges facing a 90 um channel that holds their read registers and the SRAM input buses that all eight SRAMs share. A pair is 784.5 x 472.7 um.
* Pairs 0 and 1 stand over the west ends of tiles 2 and 3. The code bits of pair 0 come down the west margin and those of pair 1 down the channel between tiles 2 and 3.
* Pair 3 stands south of the spine's east end, beside tile 1. Pair 2 stands above the top of tile 3 and 120 um further east, so the SRAM buses, dumps and candidates between the north-east and the spine cross open floor.
* The energy store ends the spine in the east strip, where the dumps arrive, with its pins facing north into the energy and search logic.
* The tracking pins, ``core_clk`` and ``core_rst_n`` are on the west edge at the spine. The APB pins and ``irq`` are on the north edge east of pair 2. The tile chains leave the south edge below the channel between tiles 0 and 1, and the top's chains and the BIST pins leave it in the east.
* Every channel beside a tile is at most 40 um wide and has no rows, so no cell or grid via stack takes its tracks. Macros keep a 4 um halo.
* No top signal crosses a tile or an SRAM. The tiles block Metal1 to Metal5, and the grid stage closes Metal2 to Metal5 over every SRAM but for a 3 um strip along its pin edge.

The first plan had a 100 um spine, 60 um pair channels, pairs 0 and 1 side by side and the energy store in the north-east corner, in a die of about 2,900 x 1,480 um at four lanes. Global routing after placement of the top found the pair channels, the spine, the channel between tiles 2 and 3 and the gap beside tile 3 over capacity, 33,580 tracks in all. The arrangement above leaves 33 tracks over (run record crenel_lcr-02, which did not run detailed routing).

Layers and power grid
~~~~~~~~~~~~~~~~~~~~~

* Tile signals use Metal1 to Metal5. The tile's grid has Metal1 rails, Metal5 straps (1.6 um at a 75.6 um pitch) and TopMetal1 straps (4 um at 50.4 um), which are also its supply pins.
* Top signals use Metal1 to Metal5. The top's grid has Metal1 rails, TopMetal1 straps (4 um at 75.6 um) and TopMetal2 straps (10 um at 100 um), and Metal5 straps over the SRAMs (4 um at 24 um) that cross their Metal4 supply pins. It joins the tiles' TopMetal1 pins from TopMetal2.
* The static IR drop limit of 2% per rail is shared out, 1% inside the tile and 1% in the top, since the drops add.
* TopMetal2 lines wider than 5 um keep 5 um from a neighbour wherever they run side by side for more than 50 um, in straps and rings too. The top's TopMetal2 straps of the two nets stand 40 um apart.

Sizes
-----

.. list-table::
   :header-rows: 1
   :widths: 70 30

   * - unit
     - cells
   * - tile: 1,024 register-file flops, ``LANES + 1`` 16-bit 64:1 read muxes, write selects, 64 clock gates, the lanes, window, dump, control
     - 16,000 planned
   * - top: queue (768 flops), feeder read registers (512), spine (512), energy, search, APB, BIST
     - 9,000 planned (below)
   * - whole design: four tiles and the top
     - 73,000 first planned, 75,330 synthesized, nine SRAMs

Trial synthesis of ``lcr_tile`` at the slow corner, with the tile's functional constraints and no scan, gave the counts below. They were made with the project's synthesis script on two threads, once with each value of ``LANES``, on the RTL of commit 8d02e38.

=========  ======  =========  ============
``LANES``  cells   registers  area (um2)
=========  ======  =========  ============
4          12,346  1,672      182,008
5          15,017  1,748      209,587
=========  ======  =========  ============

Synthesis of the top in the same way, with the tiles as black boxes, counts 15,610 cells. Of these, 13 are the nine SRAMs and the four tiles, which leaves 15,597 standard cells with 3,140 flops and 263,600 um2. The RTL was that of commit 81f1ca3.

``LANES`` is set to 4 or 5, whichever synthesized tile count comes nearer 16,000, which makes it 5. The requirement's figure is a synthesized count, as is the sign-off size check, so it is never compared with a count after the tree and repair. The fifth lane adds a sixth read and write port, about 2,700 cells and 76 flops, and a taller top, which the floorplan above holds. The five-lane count is 6% under the planned 16,000, and the planned size stays until a later synthesis of the finished tile moves further from it. Nothing is padded or cut to reach it.

The top's count at the frozen RTL (commit feb9f49) is 15,390 synthesized cells with 3,191 registers, as the sign-off size check counts them in run signoff-01. Its units came out larger than the first estimate, mainly the 48-entry queue with its head register (about 3,500 cells), the feeder's read registers and table access (about 4,200) and the 40-bit decision arithmetic. That is 71% over the requirements' 9,000. The whole design came to 4 x 14,985 + 15,390 = 75,330 synthesized cells, 3% over the 73,000 first planned. Nothing was padded or cut to move either figure. In run signoff-02 the top synthesized to 15,298 cells, after the tracking constraints changed (run crenel_lcr-07).

Release 2.0 synthesizes smaller at both levels, because a clock gate takes the place of the hold mux in front of every register behind it. The tile comes to 12,993 cells with 1,699 registers and the top to 13,791 cells (the tiles and SRAMs among them) with 3,193 registers, as sign-off's size check counts them in run signoff-05. The whole design then has 4 x 12,993 + 13,791 = 65,763 synthesized cells, 10% under the 73,000 first planned. Nothing was padded to move these figures, and the planned sizes stay.

Sign-off's limits give the requirements' sizes, 16,000 cells for the tile and 9,000 for the top, and its size check bounds each level's synthesized count, without the cells inside a block, at 1.5 times that: 24,000 and 13,500. Release 3.2 comes to 12,973 cells in the tile and 13,498 at the top (run signoff-13), 2 cells under the top's bound.

Resets
------

``core_rst_n`` and ``apb_rst_n`` are active low and asserted asynchronously. Each is released through a two-flop synchronizer (``reset_sync``) in its own domain. The tiles receive the synchronized core reset from the top.

A reset of one domain alone clears that domain only.

* While ``core_rst_n`` is asserted, samples are ignored, the tracking outputs are low and every APB access ends with an error. The SRAM contents are kept, and the table is marked invalid.
* While ``apb_rst_n`` is asserted, the core keeps running and holds its state, and no APB transfer is taken.

The APB crossing has its own reset rules, which make sure that an access is carried out whole or not at all.

* The payload registers (address, write data, strobes, read data) have no reset. A reset of one side then never changes a payload that the other side is still using.
* The apb-side handshake flops are reset by ``apb_rst_n`` only.
* The core-side handshake flops are reset only by ``apb_rst_n`` synchronized into ``core_clk``. A core reset leaves them running.
* That synchronizer (``u_apb_reset_core``) asserts the reset through its two flops as well as releasing it, and the core-side flops take it synchronously. ``core_req`` is a gate of these flops, so it changes on a ``core_clk`` edge only, and every core register that takes a request sees the same value. An asynchronous clear would drop ``core_req`` between two edges, and registers with short and long paths from it would split the access.
* The request toggle passes three flops into ``core_clk``, one more than the reset. Under an APB reset the apb side clears the toggle at once, and its fall then reaches the core side no earlier than the reset, which blocks new requests from the edge on which it arrives. With two flops the fall could arrive a cycle ahead of the reset and be taken for a new request that repeats the last access.
* While the core is in reset, the core side still answers every request, with the error flag set and no effect. An access that the core side has not answered when the core reset is asserted therefore ends with ``apb_pslverr`` and never with a false success. One that it answered before ends with that answer: the done strobe is taken with its error flag into the core side's own flops, which only the APB reset clears.
* A table write counts as answered on the edge on which its word enters the SRAM (the feeder's write enable), four cycles ahead of its done strobe. A core reset between the two therefore ends the write without an error, and one that clears the write enable first ends it with an error and leaves the word unwritten.

Each reset must stay asserted for at least 200 ns, which is 8 cycles of ``apb_clk``, the slower clock, and 23 cycles of ``core_clk``. The flops clear at once on the asynchronous edge, except the crossing's core side, which takes the APB reset on the second or third ``core_clk`` edge, so the length only has to cover what takes clock cycles while the reset is held. The longest such step is the core side's answer to a request already in its synchronizer. The core's reset state reaches the handshake through a synchronizer of its own, so the answer takes about 5 ``core_clk`` cycles (45 ns). Both clocks must therefore run during a reset. The 200 ns leave a wide margin over that, and the reset runs use exactly this length.

The first access after a reset is served once the release has passed the synchronizers, at most 4 cycles of each clock.

Each level builds its reset nets as trees before the electrical repair: the loads, in the order of a Hilbert curve over the die, are cut into groups of eight under a buffer at their centre, and the buffers again, until eight or fewer remain on the net. The tile builds its tree after global placement, the top on the seed placement, because the top's timing-driven global placement would otherwise buffer the net into a chain first.

A clock gate in front of flops with an asynchronous reset also opens while that reset is asserted. In silicon the reset acts on its level whatever the clock does. A simulation that starts with the synchronized reset already low sees no reset edge, though, and only a clock edge during the reset then clears the flops behind a gate.

Errors and leaving a run
------------------------

Three errors end a run: a sample that arrives with 48 in the queue (OVERFLOW), a period that reaches chip 1,024 without an epoch (LONG_PERIOD) and a strobe out of order (PROTOCOL). Each sets its sticky IRQ_STATUS bit, raises ``irq`` if enabled and returns the resolver to IDLE through CLEAR. An error in the same cycle as a decision wins, and no handover takes place.

Leaving a run (decision, error or abort) and starting one pass through CLEAR, which

* flushes the queue,
* drains any dump in flight with energy writes off, acknowledging its remaining words, because a tile's dump command ends only on its last ``dp_ready``,
* waits for every credit, then issues a clear command to all tiles and waits for its credits,
* clears the feeder's valid bit on a start.

A new search takes samples only after that clear, and its period 0 begins at the next epoch. Without the flush, the samples left after a decision would overflow the queue or feed a later start, and partial sums left after an error would be added into the next period 0.

Scan
----

* Every flop is a scan flop (full scan), and chains hold at most 400 flops.
* Each tile has 5 chains, brought out to the top's south edge. Release 2.0 has 1,699 flops a tile (1,024 in the register file, the selects and addends, the window, the pin registers, dump and control), 340 a chain (1.1: 1,747, 350 a chain).
* The top has 8 ``core_clk`` chains and 1 ``apb_clk`` chain. Its synthesis has 3,193 flops, as in 1.1. 3,097 are in ``core_clk`` (tracking interface and queue 791, broadcast 655, feeder 636, energy 483, search 366, and the rest), 388 a chain, close to the limit of 400, so release 2.0 adds no flop at the top. The ``apb_clk`` side of the APB slave holds 96.
* Chains never mix clock domains and need no lockup latch.
* Clock gates use the kit's gate with a test enable, which ``scan_en`` drives, so shift opens every gate and the chains run through gated flops as through any other.
* In shift mode ``scan_mode`` bypasses the reset synchronizers, and the reset pins control the flops directly.
* Chain numbering at the ports is in "Crenel-LCR interface", section "South edge".

SRAM BIST
---------

* A rising edge of ``bist_start`` is synchronized into ``core_clk`` and taken only while the resolver is idle. An edge during a run is ignored.
* The controller runs March C- on all nine SRAMs at once through their ``A_BIST_*`` ports, about 10 operations a word, 5,120 cycles (45 us) for the 512-word SRAMs.
* Both memory enables stay low for a cycle on each side of every change of ``A_BIST_EN``, to avoid an access while the port select changes.
* While BIST runs, the state is BIST, a start is refused and APB accesses to the SRAMs end with an error.
* BIST overwrites the table. It clears TABLE.VALID and the feeder's valid bit, and a start is refused until software loads the table and sets VALID again.
* ``bist_done`` and ``bist_fail`` are static levels until the next BIST start or core reset.

Verification plan
-----------------

The reference model is a Python package of the project. It computes the long code of our LFSR, the table words, the period sums, the search energies, the best four, the verification energies, the decision and the handover phase, and it plants test periods whose signal follows a chosen hypothesis. It also computes the workload figure as defined above. The model's own tests check it on small cases worked by hand.

The top-level testbench is self-checking and written from this plan and "Crenel-LCR interface". It reads results at the ports, the tracking outputs, and the energies and candidates over APB while idle, and compares them with the model's. Its runs are:

=====================  ===================================================================================================================================
run                    what it does
=====================  ===================================================================================================================================
``+test=search``       a full search, verification and handover against a planted phase
``+test=dwell``        a search dwell of 3 and a verification dwell of 1
``+test=same_tile``    four candidates in one tile, with back-to-back updates of one entry, then a sweep that puts every lane of 0 to 3 on every entry of every tile in verification
``+test=reset_core``   minimum-length core resets from a random start state, in each cycle of an APB transfer, with an access in the first cycle after, and RESULT, CAND and VENERGY at 0 after a core reset that follows a finished run
``+test=reset_apb``    the same for the APB reset
``+test=reset_both``   both resets together, the same way
``+test=errors``       overflow, long period, protocol error and abort in each state, each followed by a fresh search checked against the model
``+test=apb``          APB errors and ordering
``+test=bist``         BIST, a start during BIST and table or energy accesses during BIST, then two BISTs cut short by a core reset and the words that each leaves
``+test=decision``     a zero range rail, tied candidates, the ratio edge and a new search after a miss
``+test=stale_table``  a new table after a search, then a search checked against the new table
``+test=workload``     1,000 chips at 3.08 Mchips/s across an epoch, printing ``FIGURE kchips_per_s`` and ``FIGURE queue_peak``
=====================  ===================================================================================================================================

Besides the testbench runs, these checks cover the rest:

* the model's own tests, in CI,
* a floorplan and scan check in CI, which holds the placed tile to this plan (utilization, 2:1 outline, pin sides, keep-outs, channels, chains, routing layers) and is seen to fail on a tile with a pin moved to the south edge,
* every testbench run on the synthesized and final netlists, coverage and the mutant draws, in the sign-off command at both levels,
* a scan shift simulation through every chain of both levels' final netlists (``make check-scan``),
* a four-state simulation in which no control output is unknown after reset (``make check-xprop``, in CI),
* flat timing across the tile boundary, both modes and three corners (``make check-flat-timing``),
* the outline check on the final top and the placed tile, the TopMetal2 spacing check on the top's GDS and the IR-drop split over both levels' sign-off reports,
* the early branch's insertion delay, measured by the top's final stage, which fails above 0.6 ns,
* the span window's check on the RTL (``make check-span-window``, in CI), and the power breakdown by group (``make power-groups``) and clock-tree report (``make clock-tree-report``) on the signed-off layouts,
* the places (tile, lane and entry) that the bench's verification loads reach (``make verify-places``), for the reasons of surviving mutants.

Results
~~~~~~~

The figures below come from run signoff-05 (``make signoff`` from a clean checkout of commit 206800b), whose record in the run table gives the rest, and those of release 1.1 from signoff-04. Runs signoff-06 (commit f20993a) and signoff-07 (commit dae5e77, the release's) repeated the layouts byte for byte and every figure but the bench's time.

==========================================  =========================================================
check                                       result
==========================================  =========================================================
model tests (``python3 -m pytest model``)   24 passed
testbench, RTL and both netlists            12 of 12 runs pass, from three random starts and all ones, at both levels
``+test=workload``                          ``kchips_per_s`` 3,080, ``queue_peak`` 28
coverage, top                               99.6% of lines, 99.3% of branches
mutants, tile / top                         25 of 30 / 25 of 30 (the bar is 26), 15 of 20 / 18 of 20 in control (the bar is 14); the tile's 26th depends on a proof that sign-off decides in some runs only
sign-off, tile / top                        OPEN / OPEN, on the mutant bars alone
setup, slow corner, tile / top              +0.319 / +0.182 ns (1.1: +0.413 / +0.068 ns)
hold, fast corner, tile / top               +0.082 / +0.099 ns (1.1: +0.110 / +0.096 ns)
flat timing, both modes, three corners      pass
power over the span, tile / top             3.625 / 18.630 mW, goals 5.0 / 30.0 mW (1.1: 8.831 / 55.893 mW)
scan, four-state, outline, TopMetal2, IR    all pass
span window, views                          pass
==========================================  =========================================================

ECO flow
--------

Release 1.1 added IRQ_STATUS and IRQ_ENABLE bit 5, HANDOVER, which is set on the edge on which ``trk_lock`` rises ("Crenel-LCR interface", section "Register map"). It was made as ECO 1 on the routed 1.0 top, so that the tiles and everything else that was signed off stayed as they were. Release 2.0 folds that change into the RTL and the bench, so ECO 1's patches and its sign-off configuration have left the project. Commit 839cd0d holds them, and rebuilds release 1.1 (see "Crenel-LCR release notes").

The ECO stages stay as the block's ECO flow (``flow/crenel_lcr_eco.mk``), with the routed top of the current release as their start. ``make eco-final ECO_PATCH=FILE`` takes a patch of ``rtl/`` (and ``tb/`` if the bench changes too) and runs them:

* The patched copy is synthesized with the top's script and settings. ``flow/crenel_lcr_eco/cones.py`` compares the new netlist with the current one, register by register and output by output: cones of the same shape are equal, random words evenly and unevenly weighted find most differences, and an SMT solver proves the remaining reshaped cones equal or finds the difference.
* The first stage puts the changed registers' cones into the routed database, moves the changed registers onto them and sweeps the gates of the old cones that then drive nothing. New cells and nets take the ECO's name as a prefix (``ECO_NAME``, by default the patch's file name), and new registers keep their RTL names. A start register that a new cone reads gets a buffer of its own beside it. Only the new cells are placed, with every start cell locked.
* A new flop's clock moves to the nearest leaf with room under the fanout limit of 8, at the depth of the leaf it started on, and the search never climbs past a clock gate, so a flop behind a gate stays on that gate's branch. Its reset moves to the nearest net with room in its own reset tree, at any depth. It joins the scan chain of the nearest chain flop of its own clock.
* The routing stages rebuild only the nets whose pins changed and repair antennas. Timing repair runs only where the extracted timing misses on a path through a new cell or a touched net, and holds every start cell and net. The final stage fills and checks as the top's does.
* Each ECO needs a sign-off configuration of its own with the top's limits and settings (``signoff/crenel_lcr_common.toml``), a ``[frozen]`` table against the routed start and the ECO's own goals, as ECO 1's had.

We ran the flow on the routed 2.0 top with a flow-test patch that no release takes (``tests/eco/flow_test.patch``, run crenel_lcr_eco-02), and again on the routed 3.0 top (run crenel_lcr_eco-03), where the ECO stages run at the layout's period of 8.000 ns. It adds a flop behind the CONFIG gate and changes a read-data bit behind the read gate. The ECO met sign-off's timing at +0.175 ns setup and +0.099 ns hold (2.0: +0.182 and +0.099 ns in run signoff-05) and passed every sign-off group that ran, with 179 cells added and 9 removed.

Known limits of the flow:

* It copies the whole fan-in cone of every changed register. ECO 1 put in 180 gates and 257 cells for two new flops, and the flow-test ECO 125 gates and 179 cells (53 of them tap buffers) for one new flop and one changed bit, where a patch of the changed logic alone would have done.
* It adds no clock or reset buffer. It stops when no leaf of the flop's branch within three buffers, or no net of its reset tree, has room under the fanout limit. Many of the 2.0 top's reset nets carry eight sinks already.
* The flow's timing judgement reads the kit's cell Liberty, about 2% slower than the platform's that sign-off times with. On the 2.0 top it shows the path from ``u_trk_if.valid_in`` to ``u_regs.irq_level`` at -0.020 ns, which sign-off passes at +0.182 ns. Such start paths are listed and left to sign-off, which decides every ECO's timing.
* On the gated 3.0 top the held timing repair ran for the first time (run crenel_lcr_eco-03). It added three cells on the ECO's own nets at 8.000 ns, where the flow's judgement, slower than sign-off's, read a path through a touched net at -0.173 ns. Sign-off passed the ECO at both periods. A new flop on ``apb_clk`` and a patch that changes a clock gate's enable are untried.

Spare cells and metal-only ECOs
-------------------------------

Release 3.1 puts spare cells into the base layers of both levels, so that a late fix can be made in the metal layers alone, and adds a metal-only ECO flow for the routed top. The function, ``LANES`` = 5, the memories, the interface, both grades and every limit stay as in 3.0, and so does the RTL. The spares are added by the layout, after synthesis, so the synthesized netlists, the bench on them and the proofs see the design of 3.0.

Sizing cases
~~~~~~~~~~~~

Two changes that the project has made serve as sizing cases. We count only the changed logic, where the existing nets of the routed top still give every term that the change shares with the old logic.

* The flow-test patch (STATUS bit 9, CLAMPED). One flop with the core reset. The clamp compares (``wdata[3:0]``, ``wdata[7:4]`` and ``wdata[15:8]`` against 17) and the CONFIG write decode exist already for the clamping of DWELL and RATIO. The new logic is the clamp term (one ``o21ai``, two ``nand2``), the write enable over both bytes (two ``nor2``, one ``inv``), the hold mux in front of the flop (one ``mux2``), since a spare flop sits on the free-running clock and not behind the CONFIG gate, and the read-data term for bit 9 (one ``a21oi`` and one ``inv``). That is 1 flop and 9 gates. Without the existing compares it would need about 10 gates more.
* ECO 1 (HANDOVER, release 1.1). Two flops with the core reset, IRQ_STATUS bit 5 and IRQ_ENABLE bit 5, in the register block. The set term ``lock_rise`` (two ``nor2``, one ``nand2``, one ``inv``), the write-one-to-clear and the sticky hold (one ``nand2``, one ``a21oi``, one ``inv``), the enable's hold mux (one ``mux2``), the interrupt term (one ``a21oi``, one ``inv``) and read-data bit 5 for both registers (three ``nand2``, one ``nor2``, one ``inv``). That is 2 flops and 15 gates: five ``nand2``, three ``nor2``, four ``inv``, two ``a21oi`` and one ``mux2``.

Both need flops with an asynchronous reset, two-input gates, AOI and OAI gates and a mux. Neither needs an ``xor2``, but a changed compare or count does, and a fix that adds a long wire needs a strong buffer.

Cluster
~~~~~~~

The standard cluster holds one ECO 1 less one ``nand2`` and one ``inv``, or the flow-test fix with room to spare. A larger fix draws on the next cluster.

===========================  =====  ===========  ========================================
cell                         count  area (um2)   use
===========================  =====  ===========  ========================================
``sdfrbpq_1``                2      127.01       scan flop with reset
``nand2_1``                  4      29.03
``nor2_1``                   4      29.03
``inv_2``                    3      21.77
``a21oi_1``                  2      18.14
``o21ai_1``                  2      18.14
``mux2_1``                   2      36.29        hold muxes of new flops
``xor2_1``                   1      14.52
``buf_4``                    1      14.52        a long wire or a heavy load
``antennanp``                2      10.89        4 in the spine clusters
``tielo``                    6      43.55        42 tied inputs, at most 8 each
total                        29     362.88       373.77 with 4 diodes
===========================  =====  ===========  ========================================

The tracking cluster (``trk``) is different, below.

Places
~~~~~~

Clusters follow the logic that a fix would touch, by unit, at fixed places of the floorplan in free rows. Distances are Manhattan, from each register of the 3.0 top (run signoff-10) to the nearest cluster that may serve it.

================  ========================  =============================================  ============
cluster           place (um)                serves                                         farthest
================  ========================  =============================================  ============
``west``          150, 580                  handover output logic, tracking side           140 um
``trk``           tracking region           the tracking port registers (early branch)     in region
``spine0`` to 4   x 330 to 1,930 by 400,    broadcast, tracking interface's banks,         259 um
                  y 578                     energy store's west part
``north0`` to 3   between and beside the    feeder read path, broadcast codes              362 um
                  SRAM columns
``pair01`` ...    in the four SRAM pair     feeder read path                               318 um
``pair67``        channels
``east0`` to 2    2,250, 750; 2,500, 880;   search, energy store, BIST                     310 um
                  2,180, 1,040
``regs``          2,550, 1,040              register block                                 236 um
``apb``           2,950, 1,200              APB slave, ``core_clk`` side                   181 um
``apbclk``        2,800, 1,355              APB slave, ``apb_clk`` side, APB reset         85 um
================  ========================  =============================================  ============

The top has 22 clusters: 20 standard ones on ``core_clk``, ``apbclk`` (standard, on ``apb_clk``) and ``trk``. ``sram7`` stands at 2,580, 560 um, on SRAM 7's read bank along its pin edge (see "Congestion"), within about 200 um of each of its registers. The tile has six standard clusters in two rows of three, at x = 166, 469 and 771 um and y = 121 and 348 um, which serve the lanes, the register file's write select, the window and the dump. No register of the tile is farther than 260 um from one.

Wire cost at 8.000 ns. The platform's wire model gives 2.07 ohm and 0.173 fF per um, so a 360 um hop is 0.75 kohm and 62 fF, 23 ps of wire delay. The driver is the cost: a spare ``nand2_1`` takes 0.33 to 0.44 ns into 45 fF at the slow corner and about 0.55 ns into 67 fF, and the spare ``buf_4`` 0.26 ns. A fix spliced into a path goes out to its cluster and back, two such hops, so one with three local gates adds about 1.7 ns to the path, or about 1.2 ns with a spare ``buf_4`` on one hop. A fix meets the grade where the path it joins has that much slack at 8.000 ns, and the ECO's record gives each patch cell's distance and the slack at both periods. A long new path, such as one from the early branch to the register block 2.4 mm east, takes a spare ``buf_4`` at each spine cluster on its way, one every 400 um. Both sizing cases fall in the register block, within 236 um of a cluster. The ECO flow times every change at both periods and fails on a miss, and the record of each ECO gives the slack.

Clocks and branches
~~~~~~~~~~~~~~~~~~~

A spare flop's clock pin is connected before the clock tree is built, so the flop already sits where a fix would need it. Moving a clock pin later would change the tree, which ``[frozen]`` ``clock_tree`` refuses.

* Main tree. The standard clusters' flops hang on ``core_clk`` itself, not behind a clock gate, so the tree builder puts each on a free-running leaf near it. A fix behind a gate uses the gate's enable in a hold mux, as the flow-test case does.
* Early branch. The tracking port registers sit on their own branch (0.459 ns mean insertion in 3.0, bound 0.6 ns, spread bound 0.3 ns). A main-tree spare arrives at about 2.34 ns and would leave no time for a tracking output, whose inside budget at 125 MHz is 2.09 ns from the pin. The ``trk`` cluster therefore has three spare flops inside the tracking region, one on each of the branch's three leaves, which then carry 7, 7 and 6 sinks under the fanout limit of 8. The scripts that counted 17 tracking registers count 20, and the branch's bounds apply to all of them. The extra pin on each leaf adds about 3 fF, a few picoseconds.
* Early to main. A new path from the early branch into the main tree needs about 0.9 ns of hold padding at the fast corner (run record grade-01). ``dlygate4sd3_1`` takes 0.26 to 0.27 ns at the fast corner, so four make one such path, and ``trk`` holds eight, for two.
* ``apb_clk``. The APB slave's ``apb_clk`` side (96 flops on chain 28) gets its own cluster with two spare flops on ``apb_clk``, on chain 28 and on the APB reset. A ``core_clk`` spare moved to ``apb_clk`` would mix two clocks on one chain.

The ``trk`` cluster holds 3 ``sdfrbpq_1``, 8 ``dlygate4sd3_1`` and 2 ``tielo``, 335.66 um2.

Spare flops and scan
~~~~~~~~~~~~~~~~~~~~

The spare flops are scan flops on the chains, with the data input on a tie cell. A flop that an ECO takes then stays scanned, and the block stays fully scanned after a fix. A flop off the chains would be an unscanned register once used. Its clock runs free, so a fix needs no clock change. The chain stitching takes the spares like any other flop of their clock.

=====================================  ==========  ==========  ==========
chains                                 3.0         3.1         bound
=====================================  ==========  ==========  ==========
top, eight ``core_clk`` chains         3,097       3,140       3,200
top, chain 28 (``apb_clk``)            96          98          400
tile, five chains                      1,699       1,711       2,000
=====================================  ==========  ==========  ==========

Clock power. The plan counts 4.4 uW for a flop clocked on every cycle at 115 MHz, with its share of the tree ("Power"). The top's 43 ``core_clk`` spares then cost 0.19 mW at 115 MHz and 0.21 mW at 125 MHz, its two ``apb_clk`` spares 3 uW, and each tile's 12 spares 0.053 mW (0.057 mW at 125 MHz). Most of the top's 240 free-running flops stand far from the clusters, so each cluster's flops may take a leaf buffer of their own, about 60 fF at 115 MHz and 1.2 V, 10 uW, or 0.2 mW for the top's 22 clusters. With the four tiles the top grows by about 0.6 mW over the span, from 18.515 to about 19.1 mW, and the tile from 3.618 to about 3.7 mW, within 30.0 and 5.0 mW.

Resets and tie-offs
~~~~~~~~~~~~~~~~~~~

Both sizing cases need a flop with an asynchronous reset, and the reset trees give every buffer eight loads. A spare with its reset pin tied would find no room on the tree later. Each spare flop's reset pin is therefore joined before the reset trees are built to the reset of its clock domain, the net that most of the domain's registers use, tie cells aside: the synchronized core reset for the ``core_clk`` spares, the synchronized APB reset for ``apbclk``, and the tile's reset. The nearest register could sit on a raw reset ahead of its synchronizer, on the APB reset synchronized into ``core_clk``, or on a tie. At the top the spares go in at the start of the stitch stage, ahead of its reset trees; in the tile they go in before stitching, and the tree follows in the repair stage.

Every other spare input hangs on a ``tielo`` of its cluster, at most eight loads to a tie, so that freeing an input is a change of metal and vias alone. Outputs stay open, except a flop's output on its chain.

The spares keep their names and places to the final database. They are placed ``FIRM`` at insertion, so neither placer moves them, and held against sizing, buffering and removal (dont_touch): the gates and ties at once, the flops once the reset trees stand, because the tree builder cannot buffer in front of a held load (RSZ-3006 in record grade-02). For the same reason the spare flops are freed for the clock tree builder, the early branch's leaf buffers and every hold repair, which may pad a scan hop into a spare flop (a hop from a ``trk`` spare into the main tree needs about 0.9 ns at the fast corner in shift), and held again after. Every stage from the hold on checks that each spare keeps its name, master, place and hold, and fails otherwise.

Antennas
~~~~~~~~

The ECO flow mends antenna violations with new diodes and a detailed placement, which a metal-only change cannot do. Every gate that a tile output drives at the top has a diode beside it, so a fix that feeds a tile output into a spare gate needs one too. Each standard cluster holds two unconnected ``antennanp`` and each spine cluster four, 50 at the top and 12 in each tile. The metal-only ECO mends antennas only by connecting a spare diode or by routing on other layers, and stops otherwise.

Cost
~~~~

===============================  ==================  ==================
figure                           tile                top
===============================  ==================  ==================
clusters                         6                   22
spare cells                      174                 632
spare flops                      12                  45
spare area                       2,177 um2           8,011 um2
per-load tie cells                                   2,901, 21,060 um2, less 503 buffers (4,922 um2)
cell area, 3.0 (signoff-10)      239,737 um2         386,188 um2
share of cell area               0.9%                2.1% (spares), 6.3% (ties)
utilization, placed              51.8% to 52.4%
die                              unchanged           unchanged
===============================  ==================  ==================

The tile's utilization counts the spares as placed cells: 213,348 + 2,177 um2 of cells in 411,506 um2 of rows give 52.4%, so the tile keeps its 120 rows and die, and the top keeps its die and its TopMetal2 strap offset. Both dies stay inside their goals (483,400 and 5,558,000 um2). The top's Activ density was 35.30% against the kit's 35% minimum. Its fill keeps Activ out of every cell outline, filler cells included, so spares and ties placed in rows that filler cells held add their own Activ, while the tie tree's buffers take theirs away. The density is therefore taken from the filled GDS of the base run rather than derived (35.42% in run signoff-11). A change of the top's die or rows would need the density derived again.

Congestion
~~~~~~~~~~

The 3.0 top started detailed routing with 278 gcell edges over capacity by 1,018 tracks (the report of the last, incremental global route, which the flow's summary line undercounts; the first route reported 210 edges and 1,295 tracks). 195 of the markers, 932 tracks, lie in the 40 um channel between tile 1 and SRAMs 6 and 7 of pair 3, all on vertical edges from y = 295 to 504 um. Global routing gives that channel 129 tracks in each gcell row, and the report names 158 nets on its markers (2.1: 126 cross it). We read the report's nets, their drivers and loads, and routed copies of the 3.0 clock-tree database globally with single changes (no layout stage):

=========================================  =========  =========  =========
nets in the channel, by kind               3.0 nets   tracks     2.1 nets
=========================================  =========  =========  =========
pair 3 read registers to the spine         61         369        0
pair 3 ``A_DOUT`` to registers at spine    41         239        93
SRAM input buses (feeder, BIST)            35         198        29
``RESET_B`` tie tree                       6          35         0
scan enable, scan inputs, chain            8          45         3
clocks and other                           7          46         1
=========================================  =========  =========  =========

* The cause is the floorplan's pair 3, whose 128 code bits, both read paths and both SRAMs' input buses reach the spine only through this channel (or round the east end of SRAM 7, 600 um further). The floorplan sized the channel at about one wire a track, and 2.1's 126 nets filled 98% of its 129 tracks.
* At 8.000 ns the timing-driven placement split pair 3's read registers: 57 moved to the SRAM pins in the pair channel and 71 stayed at the spine (2.1: all at the spine). Every net that serves the whole bank (gated clocks, load enables, scan enable, the chain) then crosses the channel as well, and the bank's outputs and ``A_DOUT`` both do. Of the channel's nets, 99 were last buffered by the repair after global placement, 30 in the clock tree stage, 14 in the repair stage and 10 in global routing.
* The top's flops without a reset hold ``RESET_B`` high from one ``tiehi``, which repair buffered into a tree of 503 buffers over the whole die (2,312 loads), and that tree crosses the channel seven times.

The fixes, each at its cause:

* SRAM 7 is mirrored like SRAM 6, so that its pins face the spine across an 8 um gap (its 4 um halo and the rows' grid) instead of the pair channel. The energy store, which stood on the spine above SRAM 7's east half, moves east of pair 3's column at the same height, so that SRAM 7's pins face open rows along their whole length. Its 64 read bits, its read registers and its input bus then reach the spine without the channel, and only SRAM 6's traffic uses it: 64 read bits and about 17 input nets, with the shared nets, about 95 of the 129 tracks. Its place, the die, the rows and the channels stay as they are.
* SRAM 6's half of the read bank (bits 384 to 447) and the cells ahead of each register that drive only it are held in a region of four rows along SRAM 6's pin edge, so the bank is not split across the channel. The tags and valid bits stay free, as "Speed grade" keeps them. This also shortens the grade's worst path, the feeder read of pair 3 (+0.061 ns at 125 MHz in run signoff-10).
* Every ``tiehi`` load at the top gets its own tie cell, as in the tile. This removes the 503 buffers (4,922 um2) and takes about 21,000 um2 of tie cells. On copies of the 3.0 database it took 85 tracks from the channel in each of five routes.
* We rejected derating Metal2 in the channel (it changes the estimate and not the demand, and the overflow outside the channel rose), opening TopMetal1 there (no change), shifting pair 3 east (a 160 um gap beside tile 1, over the 40 um channel limit) and moving the repeaters out of the channel's mouth (results from 847 to 1,306 tracks at five offsets).

Global routing on these copies had two stable outcomes for the same demand, so the decisions are judged on the flow's own layout at global routing.

Overflow bound. The top's and the tile's global-route stages stop before detailed routing when their last global route leaves more than 100 tracks over capacity in the whole level (``scripts/check_route_overflow.py``, which sums the router's congestion field and fails on a report it cannot read). Detailed routing has cleared every overflow met so far, the 3.0 top's in its second pass, so the bound marks where a layout leaves its plan rather than where routing fails. The channels were sized at one wire a track, and 100 tracks spread over the worst channel's 29 rows would be 3.5 tracks a row, 2.7% over its 129. The bound is eight times 2.1's 12 at the top, about four times the tile's largest (26), and a tenth of 3.0's 1,018. After a stop the cause is found in the report and fixed in the floorplan or placement, as here.

=========================================  ============  =======
last global route                          tracks over   stop
=========================================  ============  =======
2.1 top (signoff-09)                       12            pass
2.1 tile                                   9             pass
3.0 tile (signoff-10)                      6             pass
3.0 top (signoff-10)                       1,018         stop
=========================================  ============  =======

Metal-only ECO flow
~~~~~~~~~~~~~~~~~~~

The metal-only ECO flow (``flow/crenel_lcr_eco_metal.mk``) starts from the routed top of the current release and a patch of ``rtl/``, like the cone-copying flow, which stays for changes that the spares cannot hold.

* Changed logic. The patched RTL is synthesized with the top's script. The routed netlist and the new one are simulated on the same random words at every register output and input port, and every net gets a signature. The new netlist's changed cones are cut at nets whose signature equals a net of the routed netlist, so the fix reads the existing logic wherever it can, and an SMT solver proves each such match before it is taken. What remains, up to the new registers and the changed register inputs and ports, is the patch. A new register behind a clock gate becomes a spare flop on the free clock with a hold mux on the gate's enable, which sign-off's equivalence accepts, since it proves clock gates as enables.
* Endpoints whose words agree are proved unchanged by the solver as well, since random words miss a change behind a wide decode: the flow-test patch's read-data bit differs only when the held address selects STATUS. An endpoint that keeps its old value while its one new register is 0 takes a mux on that register between its old net and the new value, so the old logic is read as it is.
* Mapping. The patch is mapped onto the spare kinds only, and the flow prints the count of each kind. A patch that needs a kind no cluster holds, or more of a kind than the clusters near it hold, stops the flow.
* Choice. Each patch cell takes the nearest unused spare of its kind to the pins it connects, and a flop only a spare of its own clock, branch and reset. Moves and swaps then shorten the longest chain of hops through the patch first and the wire after, since a spare gate is weak and a chain that crosses between clusters twice costs more than the wire saves. The flow reports each distance.
* Edit and route. The chosen spares' inputs leave their ties and join the patch's nets, and the changed endpoints are rewired. No cell is added, removed, moved or resized. A net that loses a pin loses its wire and is routed again incrementally. A net of the start that only gains a pin keeps its wire and gets a branch. Every other net's wire is fixed for the router, which otherwise moves wires of the start to make way, and only the signal nets that it names beside a violation it cannot close are freed. Clock nets stay fixed.
* Layers. Spare pins and tie wires are on Metal1 and Metal2, so every change needs Metal1, Via1 and Metal2 at least. The ECO routes on Metal1 to Metal4 and leaves the top metals and their vias unchanged, so seven masks change (Metal1 to Metal4 and Via1 to Via3), where a change in the base layers needs a new mask set. A net of the start that already runs on Metal5 may get its branch there, because restricting its layers would route it anew and take its Metal5 wire away; the flow-test ECO changed Metal5 and Via4 so, in one shape and two cuts, and nine masks. The masks that a change may touch are its order's: ``ECO_MASKS`` names them, by default the routing layers and the cuts between them (seven masks), and the flow stops before the GDS when the ECO's database changes any other layer. With the default the flow-test patch stops there (run crenel_lcr_eco-05); given ``ECO_MASKS=Metal1-Metal5`` it passes with nine. ``[frozen]`` ``layers`` holds every layer that the ECO leaves as it was, and its ``start`` is the routed top's DEF, since the sign-off command cannot read the layout's database.
* Fill. Metal fill is redone on the layers that changed. The Activ and GatPoly fill and every cell stay as they are in the base GDS, so that ``[frozen]`` ``base_layers`` holds.
* Timing. The flow times the change at both periods and both corners. What is left to it is a spare ``buf_4`` on the longest edited hop of a missing path, kept only when the worst path through the ECO gains, another route, or a spare nearer to the load. It fails on a miss.
* Antennas. A violation is mended by connecting a spare diode beside the gate or by routing on other layers. Otherwise the flow stops.
* Views and own checks. The ECO's database gets the top's hand-off views (``make eco-metal-views``), in which the spare map lists the spares that the change left free, in the release's format, and a second list the spares that it took, with the net on each pin. The top's own checks run on the ECO's database and its sign-off run (``make eco-metal-checks``).

The tile's spares serve a fix inside the tile. The flow is written and shown for the top, and a tile change would take the same steps on the routed tile with a sign-off configuration of its own, which this release does not show.

What it cannot do: add a clock or reset buffer, move a flop to another branch or domain, add hold padding outside ``trk``, or hold more logic than the nearby clusters. Such a change needs the base layers, through the cone-copying flow or a new build.

The metal-only flow is shown on the routed 3.1 top with the flow-test patch as run crenel_lcr_eco-04, which no release takes. Its sign-off configurations at both periods keep ``base_layers``, ``placement``, ``clock_tree``, ``ports``, ``pins`` and ``outline`` against the routed 3.1 top, and equivalence proves it against the patched RTL's synthesis. On the 3.1 top (a trial build whose layout run signoff-11 rebuilt byte for byte) it took 27 spare gates and a spare flop, where the sizing case counted 9 gates, because the two compares of the DWELL fields with zero have no net of their own in the routed top. It rerouted 68 nets, added and moved no cell, and passed sign-off's frozen, equiv and timing groups at 8.695 ns (+0.750 ns) and 8.000 ns (+0.055 ns), with Metal5 and Via4 changed as above.

Outcome
~~~~~~~

Run signoff-11 (commit d894aaa) built both levels with the spares and signed them off in all four configurations. What came out against the plan:

* Spares as planned: 174 in the tile and 632 at the top in 22 clusters, every one in the final databases and the spare maps. The farthest register of a unit from a cluster that may serve it is 458 um (broadcast), 415 um (feeder) and at most 314 um elsewhere at the top, and 259 um in the tile. They are above the plan's table because the broadcast's spine codes spread into the band above tile 2 (628, 1,126 um), and SRAM 6's read bank runs to the east end of its pin edge (2,758, 223 um).
* The congestion fix as planned: the top's last global route left 6 tracks over capacity, none in the channel beside tile 1 (3.0: 1,018). Trial T1 of record crenel_lcr-09, which held pair 3's bank at both pin edges but kept the 3.0 floorplan, was stopped by the bound at 647 tracks.
* Timing: setup +0.622 / +0.170 ns in the tile and +0.760 / +0.065 ns at the top at 115 / 125 MHz (3.0: +0.545 / +0.225 and +0.627 / +0.061), hold +0.105 and +0.122 ns. The tile's grade margin is 0.055 ns thinner, on a lane's select path into the register file.
* Cost: the tile at 52.4% of its rows, both dies unchanged, the top's Activ density 35.42%. Power over the span rose more than estimated, by 0.244 mW a tile (3.862 mW) and 1.931 mW at the top (20.446 mW), within 5.0 and 30.0 mW. The spare flops cost the 4.9 uW each that the plan counted, but the clock trees grew by 0.17 mW in each tile and 0.71 mW at the top, since the tree builder balanced the clusters' leaves against the rest (the top's mean insertion rose from 2.34 to 2.52 ns).
* The metal-only ECO took 28 spares for the flow-test patch and changed nine masks, two more than planned. Its whole sign-off passed at both periods with the base layers frozen (run crenel_lcr_eco-04).

Mends at the ports
------------------

Release 3.2 mends five defects of release 3.1 at its ports, each shown by a bench test that fails on the 3.1 RTL, and builds the top anew. The tile's RTL and layout stay as they are, and nothing is added to the function.

RTL
~~~

* APB reset against the crossing. The core side of the crossing takes the APB reset on a ``core_clk`` edge and the request toggle through three flops ("Resets"). Each access crosses one ``core_clk`` cycle later than in 3.1.
* Core reset against an answered access. ``apb_pslverr`` follows the core side's answer alone, a table write is answered once its word is in the SRAM, and the error flag is taken with the done strobe ("Resets").
* RATIO during the decision. The decision takes RATIO into a register of its own as it starts and reads only that copy, so a write that meets the decision gives the old or the new decision. No other step over several cycles reads a field that software can write: the DWELL fields are taken at START and at a restart, RESEARCH and TABLE.VALID in one cycle, and CODE is refused outside IDLE.
* One cycle for the decision's end. The sequence clears on the edge that ends its last step, so ``finish``, the handover's confirm, DONE, the RESULT write and a restart come once. An epoch sampled on the edge that raises ``trk_phase_valid`` is then the handover epoch ("Crenel-LCR interface", section "Handover outputs").
* Errors in the decision's last cycle. The run control leaves on the tracking faults in the cycle they are found, not a cycle later from their registered flags, so an error found in the decision's last cycle stops it.

The top's synthesis grows from 13,455 to 13,498 cells, against the size check's bound of 13,500 (1.5 times the requirements' 9,000).

Layout
~~~~~~

The RTL changes moved the top's placement enough to undo two margins of 3.1 (record crenel_lcr-10):

* The channel between tiles 2 and 3 carries pair 1's 64 code bits by design. In 3.1 tile 0's spine registers already stood above that channel, and some of pair 0's bits went down it too, with just enough room. In the new placement about 105 nets ran its length, and global routing stopped at 530 tracks over capacity. Tile 0's 64 spine registers (``spine_code[0]`` to ``[63]``) are now held in a region under the west half of SRAM 0 and in the west margin beside it, so that pair 0's bits take the west margin, as the floorplan intends.
* Every code SRAM's read bank is held in four rows along its SRAM's pin edge, as SRAM 6's was in 3.1. Left free, the banks stood 300 to 570 um from their pins at the median, and the SRAM read, the path that bounds the grade, lost its margin to wire.
* Each code SRAM's two clock pins hang on a buffer in front of its read bank's clock gate, put in after the clock tree is built. The tree builder had balanced the SRAMs against the registers, so an SRAM and its bank shared the tree only near the root, and the derates on the rest took up to 0.36 ns from the SRAM read at 8.000 ns. The SRAM now shares the tree with its bank down to that buffer and leads it by the gate and its subtree, about 0.4 ns. Its inputs had more than 2 ns of setup slack at 8.000 ns and gain hold.

Outcome
~~~~~~~

Run signoff-13 (commit 8925563) built both levels and signed them off in all four configurations. Setup at the slow corner is +1.027 / +0.332 ns at the top at 115 / 125 MHz (3.1: +0.760 / +0.065 ns), and the tile's +0.622 / +0.170 ns are 3.1's. The top's worst path at 8.000 ns is now a tracking input register through the handover logic, which the error's exit in the cycle of the fault lengthened. Global routing left 41 tracks over capacity, none in the channel between tiles 2 and 3. Span power is 20.258 / 21.090 mW at the top and 3.865 / 3.989 mW a tile, and the top's cell area fell from 425,660 to 417,038 um2. Each APB access crosses one ``core_clk`` cycle later, which made the bench's table load 103 us longer at 8.695 ns and moved the power window with the span.

RTL freeze
----------

Release 1.0's RTL was frozen at commit feb9f49, and release 1.1 changed it only by ECO 1. Release 2.0 is a new build from the RTL at both levels: ECO 1 folded in and the clocking changes of "Power", with the function of 1.1 at every port. Its RTL is frozen at the commit of the release, dae5e77 (the RTL of f20993a), and later changes need a reason from a report, a review or a failing test, and are made through the ECO flow on the routed top. The first 2.0 build, commit 206800b, differs from it only in the broadcast's spacing assertion (design review row 25), which changes no netlist. Release 2.1 (commit 64853f2) keeps that RTL and changes only the bench, so both levels come out byte for byte as in 2.0. Release 3.0 keeps the same RTL and bench and builds both levels anew at 8.000 ns ("Speed grade"), and release 3.1 keeps them too. Release 3.2 changes the RTL of the top for five defects at the ports that failing tests showed ("Mends at the ports"), and builds the top anew rather than by ECO, since the change reaches the crossing's resets and the decision's sequence. The tile's RTL is unchanged.
