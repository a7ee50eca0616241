Crenel-LCR interface
====================

Crenel-LCR sits between the tracking loop of the range rail and the control processor. Tracking streams samples and strobes in on the west edge and receives the resolved phase index back. The processor configures and starts the resolver, loads the long-code table and reads results over APB4 on the north edge. Scan and SRAM BIST use the south edge.

This note gives everything that is seen at the ports and in the registers. A testbench that follows it needs no other source.

Clocks and resets
-----------------

================  =========  ==========================================================
signal            dir        description
================  =========  ==========================================================
``core_clk``      in         115 MHz (8.695 ns). Clocks everything but the APB slave.
``core_rst_n``    in         Core reset, active low, asserted asynchronously.
``apb_clk``       in         40 MHz (25 ns), asynchronous to ``core_clk``.
``apb_rst_n``     in         APB reset, active low, asserted asynchronously.
================  =========  ==========================================================

Each reset is released inside the block through a two-flop synchronizer of its own domain. Each reset must stay asserted for at least 200 ns, which is 8 cycles of ``apb_clk``, the slower clock. That covers the synchronizers and the request and acknowledge handshake between the domains.

The core leaves reset on the second rising edge of ``core_clk`` after ``core_rst_n`` is released, and acts from the third edge on. A ``bist_start`` that is high across the release counts as a rising edge seen at that point. It passes its own two-flop synchronizer on edges 3 and 4, the BIST starts on edge 5, and ``bist_done`` rises on edge 5,133 (see "South edge" for the BIST's length).

A reset of one domain alone clears that domain only:

* While ``core_rst_n`` is asserted, samples are ignored, ``trk_phase``, ``trk_phase_valid`` and ``trk_lock`` are low, and every APB access ends with ``apb_pslverr``. The SRAM contents are kept, but the table is marked invalid (``TABLE.VALID`` = 0).
* While ``apb_rst_n`` is asserted, no APB transfer is taken and ``apb_pready`` is low. The core keeps running and holds its state. ``irq`` is low.
* An APB access that was in flight when either reset was asserted is either carried out whole or not at all, never in part. If ``core_rst_n`` is asserted before the core domain has answered an access, the access ends with ``apb_pslverr``. An access that the core domain answered before the reset ends with that answer. A write to the code table is answered once its word is in the table.
* The first access after either reset is released (once the release has passed the synchronizers, at most 4 cycles of each clock) is served normally.

Tracking interface (west edge)
------------------------------

=====================  ====  ==================================================================
signal                 dir   description
=====================  ====  ==================================================================
``trk_sample[3:0]``    in    Sample, 4-bit two's complement, valid with ``trk_sample_valid``.
``trk_sample_valid``   in    One sample this cycle. Strobes without it are ignored.
``trk_chip_strobe``    in    Marks the first of the two samples of a chip.
``trk_epoch_strobe``   in    Marks the first sample of chip 0 of a period. Only with ``trk_chip_strobe``.
``trk_phase[7:0]``     out   Phase index that tracking loads at the next epoch.
``trk_phase_valid``    out   ``trk_phase`` is a new result, waiting for the next epoch.
``trk_lock``           out   The loaded phase is in use.
=====================  ====  ==================================================================

All inputs are sampled on the rising edge of ``core_clk`` and all outputs change on it. Each chip carries exactly two samples. Tracking offers 3.08 Mchips/s, one sample every 18.67 cycles on average, and may bunch samples as closely as one a cycle for short stretches (up to 16 samples ahead of the mean rate). The sample queue holds 48 samples.

A period runs from one epoch strobe to the next. The chip index counts from 0 at the epoch. A period may be shorter than 1,023 chips (tests use short periods). A period that reaches chip 1,024 without an epoch is an error (``LONG_PERIOD``).

Samples are taken only while a search runs and after the start has cleared the bank. Samples before the first epoch of a run are dropped unchecked, and the first epoch after the clear starts period 0. The periods of a run are counted from there on every epoch received, and this count (``PERIOD``) is the period index ``n`` used below. PERIOD holds its value once the run has ended.

Protocol errors (``PROTOCOL``), checked only while samples are taken:

* a sample without ``trk_chip_strobe`` where a chip's first sample is due,
* ``trk_chip_strobe`` on a chip's second sample,
* ``trk_epoch_strobe`` without ``trk_chip_strobe``.

Handover outputs:

* At a confirmed decision, ``trk_phase`` takes ``(h + n_next) mod 256``, where ``h`` is the winning hypothesis and ``n_next`` is the index of the next period to start after the decision, and ``trk_phase_valid`` rises.
* ``trk_phase_valid`` stays high until the next ``trk_epoch_strobe``. Within 4 cycles of the edge that samples that strobe, ``trk_phase_valid`` falls and ``trk_lock`` rises, on the same edge.
* An epoch sampled on the edge that raises ``trk_phase_valid`` is the next epoch, so ``trk_lock`` rises on the following edge with the phase of the period that this epoch starts.
* ``trk_lock`` and ``trk_phase`` then hold until the next start or a core reset. A start clears all three outputs.

APB4 slave (north edge)
-----------------------

=====================  ====  ===================================================
signal                 dir   description
=====================  ====  ===================================================
``apb_psel``           in    Select.
``apb_penable``        in    Access phase.
``apb_pwrite``         in    Write when high.
``apb_paddr[15:0]``    in    Byte address; bits 1:0 are ignored.
``apb_pwdata[31:0]``   in    Write data.
``apb_pstrb[3:0]``     in    Byte strobes, honoured by every writable location.
``apb_pprot[2:0]``     in    Ignored.
``apb_prdata[31:0]``   out   Read data, valid with ``apb_pready`` on a read.
``apb_pready``         out   Ends the access. Low for at least two wait states while the access crosses into the core domain.
``apb_pslverr``        out   Error response, valid with ``apb_pready``.
``irq``                out   Interrupt, a level, driven from an ``apb_clk`` register.
=====================  ====  ===================================================

Every access crosses into the core domain, since all registers live there. An access ends with ``apb_pslverr`` = 1 and has no effect when

* the address is not mapped,
* the core domain is in reset, or enters reset before it has answered the access,
* it goes to the code table or the energy store while the resolver is not idle, or while BIST runs.

A read that ends in an error returns 0. A write to a read-only register is ignored without error.

``irq`` is high while any bit of ``IRQ_STATUS & IRQ_ENABLE`` is set. It follows the core-domain status through a synchronizer, so it rises and falls two to three ``apb_clk`` cycles after the bit changes.

South edge
----------

=====================  ====  ========================================================
signal                 dir   description
=====================  ====  ========================================================
``scan_en``            in    Scan shift enable. Also enables every clock gate.
``scan_mode``          in    Test mode: reset synchronizers are bypassed. 0 in use.
``scan_in[28:0]``      in    Chain inputs. Chains 0 to 19 are the tiles' (tile ``t`` owns ``5t`` to ``5t+4``), 20 to 27 the top's ``core_clk`` chains, 28 the top's ``apb_clk`` chain.
``scan_out[28:0]``     out   Chain outputs, same order. Each chain holds at most 400 flops.
``bist_start``         in    Asynchronous. A rising edge starts the SRAM BIST while the resolver is idle.
``bist_done``          out   High once the BIST has finished, until the next BIST start or core reset.
``bist_fail``          out   High with ``bist_done`` when any SRAM failed.
=====================  ====  ========================================================

``scan_en`` and ``scan_mode`` are 0 in functional use. A ``bist_start`` edge while the resolver is running is ignored. ``bist_start`` passes a two-flop synchronizer, so a rise first sampled on one edge of ``core_clk`` is taken on the second edge after it, and the BIST starts on that edge if the resolver is idle. A BIST lasts exactly 5,128 ``core_clk`` cycles from the edge that starts it to the edge on which ``bist_done`` rises: 5,120 for the ten accesses a word of March C- over 512 words, and 8 to switch the SRAMs' BIST ports in and out and to compare the last reads. While BIST runs, a start is refused (``START_REFUSED``) and table or energy accesses end in error. The BIST is March C- over all nine SRAMs and overwrites their contents, so it clears ``TABLE.VALID``.

The March C- elements run in a fixed order over SRAM addresses 0 to 511, and every access writes or reads whole words. Address ``a`` is word ``a`` of each table SRAM and, for ``a`` below 256, energy word ``a`` (ENERGY[``a``]). The energy store sees no access for addresses 256 to 511. Take edge ``S`` as the edge that starts the BIST. Each write lands on the edge given below, and the table lists every write to energy word ``a``:

=======  ===============  ======================  ================================  ===============
element  order            accesses per address    edge of the write to address a    value written
=======  ===============  ======================  ================================  ===============
0        up               write                   S + 5 + a                         0
1        up               read 0, write           S + 518 + 2a                      all ones
2        up               read ones, write        S + 1542 + 2a                     0
3        down             read 0, write           S + 3588 - 2a                     all ones
4        down             read ones, write        S + 4612 - 2a                     0
5        up               read 0                  none
=======  ===============  ======================  ================================  ===============

So a completed BIST leaves every word of all nine SRAMs at 0.

A core reset asserted while the BIST runs stops it at once. Every SRAM keeps the words that the BIST wrote on the edges before the reset was asserted, and a word that the BIST had not yet written keeps its earlier contents. The core comes back IDLE with ``TABLE.VALID`` = 0, ``bist_done`` and ``bist_fail`` low, and nothing writes the energy store until a search period does. An ENERGY read while idle therefore returns the word as the BIST left it. For example, with the reset asserted between edges ``S + 1028`` and ``S + 1029``, element 1 has written all ones to energy words 0 to 255 and element 2 has not begun, so every ENERGY read returns 0xFFFF_FFFF. With the reset between edges ``S + 3300`` and ``S + 3301``, words 144 to 255 hold all ones and words 0 to 143 hold 0. A CODE read returns the half of a table SRAM word that it addresses, so it follows the same edges for address ``c >> 1``.

Register map
------------

Addresses are byte offsets on ``apb_paddr``. Bits that the map does not list read 0 and ignore writes. Reset values are those after a core reset. Every field other than CONFIG's resets to 0. CODE and ENERGY keep their SRAM contents.

==========  ==============  ======  ======================================================================
offset      name            access  fields
==========  ==============  ======  ======================================================================
0x0000      CTRL            W/R     [0] START (write 1), [1] ABORT (write 1), [4] RESEARCH (RW). START and ABORT read 0.
0x0004      CONFIG          RW      [3:0] DWELL_SEARCH, [7:4] DWELL_VERIFY, [15:8] RATIO. Reset 0x0000_3011.
0x0008      STATUS          RO      [2:0] STATE, [3] BUSY, [4] TABLE_VALID, [5] LOCK, [6] BIST_RUNNING, [7] BIST_DONE, [8] BIST_FAIL
0x000C      IRQ_STATUS      RW1C    [0] DONE, [1] OVERFLOW, [2] LONG_PERIOD, [3] PROTOCOL, [4] START_REFUSED, [5] HANDOVER
0x0010      IRQ_ENABLE      RW      same bits as IRQ_STATUS
0x0014      TABLE           RW      [0] VALID
0x0018      SAMPLES         RO      processed-sample count of the run, 32 bits
0x001C      QUEUE           RO      [5:0] occupancy, [13:8] peak occupancy of the run
0x0020      RESULT          RO      [7:0] WINNER, [15:8] PHASE, [16] CONFIRMED, [17] DECIDED
0x0024      PERIOD          RO      [7:0] period index ``n`` of the run, as received
0x0030      CAND0..CAND3    RO      [7:0] hypothesis of candidate 0 to 3, at 0x0030, 0x0034, 0x0038, 0x003C
0x0040      VENERGY0..3     RO      verification energy of candidate 0 to 3, 32 bits, at 0x0040 to 0x004C
0x1000      ENERGY[h]       RO      search energy of hypothesis ``h`` at 0x1000 + 4h, idle only
0x8000      CODE[g][c]      RW      long-code table at 0x8000 + 0x1000 g + 4c, idle only
==========  ==============  ======  ======================================================================

CONFIG resets to 0x0000_3011: DWELL_SEARCH = 1, DWELL_VERIFY = 1, RATIO = 48 (3.0). A DWELL field of 0 reads and acts as 1. A RATIO below 17 reads and acts as 17. CONFIG can be written at any time and reads back at once. A run takes both DWELL fields at its START (and again at a research restart), and RATIO when it decides, so a write during a run changes the dwell of the next run only but the ratio of the current decision. A RATIO write that meets the decision gives the decision of the old value or of the new one.

STATE encodes the resolver's state:

=====  ========  ===============================================================
code   name      meaning
=====  ========  ===============================================================
0      IDLE      No run. Table and energy store are accessible.
1      CLEAR     Flushing the queue and clearing the bank.
2      WAIT      Dropping samples until the first epoch of the run.
3      SEARCH    Search periods over all 256 hypotheses.
4      SORT      The best four are being finished and loaded.
5      VERIFY    Verification periods over the four candidates.
6      DECIDE    Comparing the verification energies.
7      BIST      SRAM BIST running.
=====  ========  ===============================================================

BUSY is high in every state but IDLE. BIST_RUNNING is high exactly while STATE is BIST. LOCK mirrors ``trk_lock``.

HANDOVER (IRQ_STATUS bit 5, IRQ_ENABLE bit 5) is there from release 1.1 on. In release 1.0 both bits read 0 and writes to them are ignored. HANDOVER is set on the ``core_clk`` edge on which ``trk_lock`` rises, that is at the epoch that follows a confirmed decision (see "Handover outputs"). It is write-one-to-clear like the other bits, and a clear in the same cycle as a new HANDOVER event leaves it set. A core reset clears it; START and ABORT do not. An unconfirmed decision, an error and an ABORT before the decision raise no ``trk_lock``, so they set no HANDOVER, nor does a run whose handover is cut off by a core reset before the epoch. With IRQ_ENABLE bit 5 set, ``irq`` follows it like any other bit.

Writes to CTRL:

* START while IDLE with ``TABLE.VALID`` = 1 begins a run: the results of the last run (RESULT, CAND, VENERGY, SAMPLES, QUEUE peak, PERIOD) are cleared, the tracking outputs go low, and the state passes through CLEAR to WAIT. START clears the tracking outputs before its access ends. The energy store keeps its old contents until the first search period writes them.
* START while not IDLE, or with ``TABLE.VALID`` = 0, is refused: it sets START_REFUSED and changes nothing else.
* ABORT in any state but IDLE and BIST ends the run through CLEAR back to IDLE, with no DONE. ABORT while IDLE or BIST does nothing.
* START and ABORT in one write: ABORT wins, and the START sets no START_REFUSED.

TABLE.VALID is set only by software, once the table is loaded. A core reset and every BIST clear it. A BIST holds TABLE.VALID at 0 while it runs.

The run
-------

A run is ``DWELL_SEARCH`` search periods followed by ``DWELL_VERIFY`` verification periods.

Search. During period ``n`` of the run, phase ``p`` of the table is correlated in every period, and the sum of phase ``p`` counts towards hypothesis ``h = (p - n) mod 256``. For each period and each phase, the sum over its samples is

    ``S(p) = sum over samples s_k of (code[p][chip_k] ? -s_k : +s_k)``

where ``chip_k`` is the sample's chip index in its period. The energy of ``h`` is the sum of ``|S|`` over the search periods, unsigned, 32 bits, with no rounding. ENERGY[h] holds it once the search has ended.

Best four. When the last search period has been written, CAND0 to CAND3 hold the four hypotheses of highest energy, highest first. Equal energies rank the lower hypothesis first.

Verification. For each verification period ``n``, candidate ``i`` with hypothesis ``h_i`` is correlated at phase ``(h_i + n) mod 256`` and ``|S|`` is added to VENERGY``i``. VENERGY starts at 0 for the run.

Decision, after the last verification period. Let ``E1`` be the largest VENERGY and ``E2`` the second largest (a tie for the largest makes ``E2 = E1``); the winner is the candidate with ``E1``, the lower index on a tie. The winner is confirmed when ``E1 > E2`` and ``16 E1 >= RATIO E2``, computed without overflow. So zero or tied energies never confirm.

* Confirmed: RESULT.WINNER = ``h`` of the winner, RESULT.PHASE = ``(h + n_next) mod 256``, CONFIRMED = 1, DECIDED = 1, DONE is set, and the handover on the tracking outputs begins. The state returns to IDLE through CLEAR.
* Not confirmed with RESEARCH = 1: a new search starts as after START, keeping DONE clear.
* Not confirmed with RESEARCH = 0: RESULT.WINNER holds the winner, RESULT.PHASE = 0, CONFIRMED = 0, DECIDED = 1, DONE is set, and the state returns to IDLE through CLEAR.

Errors (OVERFLOW, LONG_PERIOD, PROTOCOL) set their IRQ_STATUS bit and end the run through CLEAR back to IDLE, with DECIDED = 0. Leaving a run (decision, error, abort) and starting one flush the queue, drop any dump in flight and clear the bank. Samples in flight are discarded. OVERFLOW is set when a sample arrives with 48 in the queue.

After an error or an ABORT, CAND, VENERGY and ENERGY are undefined until the next run writes them.

CLEAR lets the tiles finish the commands they hold, sends the clear behind them and ends when the clear has finished, so its length follows from the stream. An epoch that arrives during CLEAR is dropped. From IDLE, CLEAR lasts at most 16 ``core_clk`` cycles. As a fixed case, take samples arriving one a cycle from the epoch of period 0 on, with that epoch sampled on edge 0. OVERFLOW then ends the run while every tile holds two commands, and the resolver is idle again from edge 79 on. A ``bist_start`` first sampled on edge 77 starts the BIST, and one first sampled on edge 76 is ignored.

SAMPLES counts the samples of the run that the bank has processed (issued to all four tiles), from period 0 on. QUEUE.peak is the largest occupancy since the start.

Throughput. The bank processes one sample every 13 ``core_clk`` cycles while samples wait in the queue with their code ready, 8.85 Msamples/s. At each epoch the bank stalls for the dump of the closing period, at most 1,000 cycles from the epoch sample's arrival to the first update of the new period. At 3.08 Mchips/s, two samples a chip, no sample is lost and the queue stays below 48. The latency bound for the throughput figure is 1,000 cycles.

The first search dump after a core reset has an exact length. Take the epoch sample that closes period 0 of a run with DWELL_SEARCH of 2 or more, arriving once every earlier sample has been processed, with more samples queued behind it. The first of them leaves the queue on the 526th rising edge of ``core_clk`` after the edge that samples the epoch strobe when that edge is an even number of edges after the release of ``core_rst_n``, and on the 527th when it is odd. Most of this is the energy store, which takes the 256 words of the dump at one every second cycle, in read and write slots that alternate from the reset release on. The epoch sample itself is issued behind the dump and waits in the tiles meanwhile, so SAMPLES counts it and the QUEUE occupancy does not.

Long-code table
---------------

The table holds 256 phases of 1,024 chips (chips 0 to 1,022 are used). A period that reaches chip 1,023 uses its stored bit. CODE[g][c] bit ``k`` is chip ``c`` of phase ``32g + k``, for group ``g`` in 0..7 and chip ``c`` in 0..1023. A chip of 1 negates the sample. Writes honour the byte strobes. Reads return the stored word. The table is stored in eight 512 x 64 SRAMs: SRAM ``g`` holds group ``g``, word ``c >> 1``, bits ``32 (c & 1) + k``.

Ordering rules
--------------

* APB accesses are served one at a time, in order.
* A table or energy access can only meet a run at the start: START and the access are both APB accesses, so they are ordered.
* A bist_start edge and START can meet: whichever the core domain sees first wins, and the other is ignored (BIST) or refused (START_REFUSED).
* START and the handover epoch: the first that the core domain sees wins, and a lock that came first keeps HANDOVER set.
* ABORT during CLEAR completes the clear and goes to IDLE.
* An error in the same cycle as a decision, that is in a sample taken on the edge before the one that would raise DECIDED: the error wins, with its IRQ_STATUS bit alone, DECIDED = 0, no DONE and no handover. Samples taken from that edge on are dropped unchecked.
* IRQ_STATUS write-one-to-clear in the same cycle as a new event of that bit: the bit stays set.

Tile ports (``lcr_tile``)
-------------------------

Each tile correlates 64 phases, ``64t`` to ``64t+63`` for tile ``t``; entry ``e`` is phase ``64t + e``. Every port of the tile is registered at its pins, inside the tile, and the top adds a register stage beside the tile's pins, so each direction crosses at least two registers. All ports are on the tile's north edge.

=====================  ====  ==================================================================
signal                 dir   description
=====================  ====  ==================================================================
``core_clk``           in    Clock.
``core_rst_n``         in    Reset, already synchronized by the top.
``scan_en``            in    Scan shift enable, also the clock gates' test enable.
``scan_mode``          in    Test mode.
``scan_in[4:0]``       in    Chain inputs.
``scan_out[4:0]``      out   Chain outputs.
``bc_valid``           in    A command this cycle.
``bc_cmd[1:0]``        in    0 sample, 1 dump, 2 clear, 3 ignored (no credit returned).
``bc_verify``          in    The command belongs to verification.
``bc_sample[3:0]``     in    Sample of a sample command.
``bc_code[63:0]``      in    Code chip of each entry for this sample.
``bc_credit``          out   One-cycle strobe: one command finished, its window slot is free.
``vf_valid``           in    Loads one lane's verification entry.
``vf_lane[2:0]``       in    Lane to load, 0 to 3. Lane 4 reaches only its own search span.
``vf_entry[5:0]``      in    Entry the lane works on.
``vf_active``          in    The lane has a candidate in this tile.
``dp_valid``           out   One-cycle strobe with one dumped word.
``dp_entry[5:0]``      out   Entry of the word.
``dp_lane[2:0]``       out   Lane of the word in verification, 0 in search.
``dp_mag[15:0]``       out   Magnitude of the entry's sum.
``dp_ready``           in    One-cycle strobe: the top has taken a word; one more may be sent.
=====================  ====  ==================================================================

Commands. The tile holds two commands: the one in progress and one waiting. The top keeps two credits for each tile after reset and after each clear, spends one on each command and gets it back with ``bc_credit``. All four tiles receive every command in the same cycle.

* Sample, search: every entry ``e`` adds ``bc_code[e] ? -s : s``. The tile has five lanes. Lane ``l`` works on entries ``13l`` to ``13l+12`` (lane 4 on 52 to 63), one a cycle, so the command takes 13 cycles.
* Sample, verification: each active lane ``i`` adds ``bc_code[entry_i] ? -s : s`` to its entry, in one cycle.
* Dump: sends the magnitude of each entry and clears it. In search all 64 entries, in entry order. In verification only the active lanes' entries, in lane order. The command finishes when the last word has been sent and its credit returned.
* Clear: sets every entry to 0 and makes every lane inactive, sending nothing.

Dump transfer. The tile sends a word with a one-cycle ``dp_valid`` strobe and sends the next only after a ``dp_ready`` strobe. Each dump starts with one dump credit. The register stages on either side therefore delay the transfer but never repeat or lose a word. The top must return ``dp_ready`` for every word, also for one that it drops, because a dump ends only when its last credit is back and the commands behind it wait until then.

Verification load. The top loads lanes with ``vf_valid`` only while the tile holds no command (both credits back), before the first sample of each verification period.
