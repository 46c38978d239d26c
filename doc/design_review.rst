Design review
=============

The plan was reviewed before design work by reviewers who had only the requirements and
the plan, working concrete cases through it. A second review of the revised plan covered
the owner engine and the placeholder protocol. Further rows come from deriving the
specification, checking it against the unit notes, and writing the protocol models.
Each row gives the failing case, its severity, the fix or the reason for none, and the
test or run that covers it. A test named "planned" does not exist yet. The table names
coverage, not results, which are in the run records and the testbenches' own reports.

Tests are named by their place in the repository: scenario folders under
``tests/cases/``, unit testbenches under ``tests/unit/``, the Rumur models under
``models/`` and the reference model's own tests under ``tests/model/``. A test of the
reference model alone checks the expected results, not the design.

Review of the plan
------------------

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 28 26

   * - Row
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - A1
     - Datagrams D1 and D2 of one flow arrive in order on one tap, and their fragments
       go to owners 1 and 3. The tool's round robin by source emits them interleaved, and
       an unfragmented frame after D1 overtakes D1's second fragment.
     - high
     - Placeholders in the parser's release queue, a datagram table per parser, owner
       release lists per tool and tap, one group per placeholder. The table became the
       256-entry mirror of row B4.
     - ``tests/cases/flow_order`` (one flow alternating datagrams over four owners and
       unfragmented frames on one tap, its tool loaded to about 90%),
       ``models/credit.m`` (order, one group per placeholder).
   * - A2
     - A context closes on its last fragment, and a later overlap opens a holding
       context that expires unflagged. Late duplicates fill the table with contexts that
       wait for ever.
     - high
     - Completed contexts linger with key, tool and ranges until the reassembly timeout.
       Late hits go to the tool flagged.
     - ``tests/cases/flags`` (late duplicates and overlaps on lingering contexts, a
       fragment after the reassembly timeout), ``tests/unit/owner`` (late fragments).
   * - A3
     - Datagram B shares A's fingerprint. One key compare picks A's context, fails, and
       B's second fragment opens a third context, splitting B.
     - medium
     - The key of every hit is compared, and a context opens only when none matches.
     - ``tests/cases/collisions`` (two datagrams with equal 32-bit fragment hashes, six
       with one identification), ``tests/unit/owner`` (six datagrams with one
       fingerprint), ``models/owner_pipeline.m`` (two keys on one fingerprint).
   * - A4
     - A 320-bit key leaves IPv6 input bits 289 to 295 without a key window.
     - medium
     - 352-bit key with the bit order in the interface note.
     - ``tests/model/test_toeplitz.py`` (published known answers, input bits 288 to
       295). At the top level (``tests/cases/ipv6_chains``) only the tool and owner bits
       of a hash are visible. ``tests/unit/parser`` compares whole hashes with the model
       and the known answers on both hash units.
   * - A5
     - A double-tagged 1,500-byte packet is a 1,526-byte frame, above a 1,522-byte giant
       limit.
     - medium
     - 2,000-byte maximum frame everywhere.
     - ``tests/cases/mac_errors`` (2,000-byte IP and non-IP frames, double-tagged
       1,526-byte frames, fragments in 2,000-byte frames, a 2,001-byte giant),
       ``tests/unit/tap`` (a 2,001-byte giant against a 2,000-byte frame).
   * - A6
     - A write-side reset alone of a receive FIFO makes the reader see stale words. A
       monitor inside the reset never sees the clock return. A tx_clk reset replays
       frames with a fresh FCS. Stale cell links in RAM are followed after a core reset.
     - high
     - Crossings reset as pairs, the clock monitor outside every reset, the transmit
       FIFO flushed with its credits returned, a RAM sweep before any port opens.
     - ``tests/cases/reset_core``, ``reset_tx``, ``reset_rx``, ``reset_spi`` (each
       domain alone in mid-traffic, an access as the reset ends), ``tests/cases/tap_loss``
       (RXC stopped inside a frame), ``tests/unit/common`` (pair resets of both FIFO
       orientations, a stopped slave clock), ``tests/unit/tap`` and ``tests/unit/tool``.
   * - A7
     - At full skew, 554-byte later fragments fill a pool ahead of 1,518-byte first
       fragments, the first fragment is refused, and nothing frees until the hold
       timeout.
     - high
     - Shared first-fragment reserve of one 2,000-byte frame per owner, hold timeout at
       most 500 us.
     - ``models/credit.m`` (reserve conservation), ``tests/unit/owner`` (one reserve at a
       time, its cells never credited to a pool). ``tests/cases/skew_530`` stays inside
       the pools and never needs the reserve. ``tests/cases/reserve_first`` (204 held
       cells of one tap, then a 37-cell first fragment on the reserve).
   * - A8
     - Sixteen interleaved datagrams per tap open all 64 contexts at one owner. Credits
       tied to contexts never return and the owner locks until the reassembly timeout.
     - high
     - No cell credit tied to contexts, and reclaim of a context without cells. Context
       credits were added back in a bounded form by row B2.
     - ``tests/cases/collisions`` (70 datagrams open at one owner, reclaims),
       ``tests/cases/drain`` (cells and context credits exhausted, then full traffic),
       ``tests/unit/owner`` (more than 64 datagrams), ``models/credit.m`` (holding
       contexts within the context credits).
   * - A9
     - A reset released through a synchronizer on SCLK eats the first edges of the next
       command. A transaction cut after 20 bits misframes the next. A one-sided handshake
       reset replays or invents an access.
     - high
     - CS_N resets the shift logic asynchronously, a write acts after its last bit, a
       status byte reports ready and refusals, both handshake ends reset together.
     - ``tests/unit/host`` (writes cut at nine points and reads at seven, accesses during
       a core reset and the sweep, the first access after a reset),
       ``tests/cases/reset_spi``, ``tests/cases/reset_core``.
   * - A10
     - A key commit while a datagram's later fragment is held at owner 3 sends its first
       fragment to owner 0, and both halves are lost.
     - medium
     - Fixed internal fragment key, commit as a barrier over the four parsers. The parked
       parsers load the new key and map over 27 cycles from one word stream and resume
       together.
     - ``tests/cases/commit`` (key and map committed with datagrams in flight on both
       sides).
   * - A11
     - A ten-fragment datagram sent round robin over four taps, two of them late, leaves
       five disjoint ranges. Four intervals either close it early or waste a context.
     - high
     - Eight intervals, a ninth marks the context untracked, which releases on, closes at
       the reassembly timeout and is counted.
     - ``tests/cases/reorder_taps`` (five disjoint ranges, a ninth interval),
       ``tests/unit/owner`` (ninth interval).
   * - A12
     - Fragment descriptors need 83 bits, so two beats, and 64-byte cells hold 14
       fragments of 518 bytes per pool, 60 us rather than 65.
     - medium
     - Two descriptor beats in every rate figure, 1,024 cells of 32 bytes, per-fragment
       data in the link RAM, arithmetic in the specification (Sizes and rates).
     - Specification, Sizes and rates. ``tests/cases/skew_530`` (full skew, first
       fragments 66 us after five later ones, taps at 90%, pools to 204 cells).

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 28 26

   * - Row
     - Failing case
     - Severity
     - Fix
     - Status and coverage
   * - B1
     - A long datagram arrives in order, so each fragment is released on arrival and its
       context holds no cells. With the table full, the old reclaim rule (oldest context
       without cells) takes it while completed contexts merely linger, and the rest of
       the datagram is held, expires and is lost.
     - high
     - Reclaim takes the complete context with the oldest last fragment first, then the
       released one with the oldest last fragment, and never a holding one.
     - Fixed in the plan. ``tests/cases/review_reclaim_long``,
       ``models/owner_pipeline.m`` (every reclaim victim against a serial reference),
       ``tests/cases/collisions`` (reclaims at one owner), ``tests/unit/owner`` (complete contexts first, then the oldest released,
       never a holding one).
   * - B2
     - Admission counted only cells. With two-fragment datagrams of 64-byte frames whose
       second fragment arrives 30 us ahead at one owner, contexts run out long before
       cells, and admitted fragments are lost inside the owner.
     - high
     - Context credits: 15 per parser and owner, taken at admission, returned on a match
       or when the opened context stops holding. The reserve carries one context.
     - Fixed in the plan. ``tests/cases/review_context_credit``, ``models/credit.m``
       (context credit conservation), ``tests/cases/drain`` and ``tests/cases/skew_small``
       (drops at admission only).
   * - B3
     - A fragment without a placeholder went to the free list and left ahead of an
       earlier fragment of its own datagram from the same tap, still waiting in a
       placeholder group.
     - high
     - Uncovered fragments are appended to the datagram's group until its last entry is
       granted, and only then go to the free list.
     - Fixed in the plan. ``tests/cases/review_group_append`` (the group held back by a
       loaded tool), ``models/credit.m`` with the planted fault of
       ``tests/cases/model_cex_no_group_append.txt``.
   * - B4
     - The 16-entry recent-datagram table dropped a datagram whose first fragment its
       parser had forwarded. Its last fragment went uncovered, and a later unfragmented
       frame of the flow on the same tap overtook it.
     - high
     - Each parser mirrors every owner context whose first fragment it forwarded (256
       entries) from context notices, plus up to four outstanding first fragments. An
       entry leaves only at the context's close.
     - Fixed in the plan. ``tests/cases/review_table_eviction``, ``models/credit.m``,
       ``tests/cases/flow_order``,
       ``tests/unit/parser`` (all 64 contexts of an owner, a fifth first fragment
       dropped while four are outstanding).
   * - B5
     - The protocol field of the IPv6 fragment hash was undefined. Taking the walked
       upper-layer value splits a datagram, because later fragments do not carry the
       chain.
     - medium
     - The Fragment header's own Next Header field, the same in every fragment.
     - Fixed in the plan. ``tests/cases/review_ipv6_next_header``,
       ``tests/cases/ipv6_chains`` (fragments with extension chains), ``tests/unit/parser`` (IPv6 first, middle and last fragments against the
       model).
   * - B6
     - A core reset during transmission flushed the transmit FIFO, and the MAC could end
       the truncated frame with a freshly computed, valid FCS.
     - high
     - The MAC ends the frame with TX_ER asserted to its end, keeps the gap and discards
       frames not yet started.
     - Fixed in the plan. ``tests/cases/review_core_reset_tx``, ``tests/unit/tool`` (core
       reset during a 2,000-byte frame, ended with TX_ER at full length),
       ``tests/cases/reset_core``.

Found during the design
-----------------------

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 28 26

   * - Row
     - Failing case
     - Severity
     - Fix
     - Status and coverage
   * - C1
     - The owner's releases share its slice's source bus, and an owner transfer starts
       only after the previous one ends. The plan ends every group with a mark beat. At
       full skew with 530-byte fragments in two-fragment datagrams that arrive in order,
       every fragment is a group, so the bus needs 86.3 beats and two owner transfers per
       99 cycles. With the interface note's 8 cycles from grant to first beat (a gap of
       10 with the grant) that is 107% of the bus.
     - high
     - A group ends with ``group_end`` on its last frame and only an empty group takes a
       mark, and the owner sends its first beat 3 cycles after the grant. The bus then
       needs 91%, and 96% at the interface's bound (specification, Source bus of the
       owner's slice).
     - Fixed in the owner. ``tests/unit/owner`` checks the 3-cycle latency and the group
       ends. ``tests/unit/xbar`` runs full skew at 1 Gb/s per tap with owner latencies of
       2 and 8, through the free lists. ``tests/cases/skew_530`` runs the taps at 90%.
       ``tests/cases/review_inorder_full`` runs the case itself: in-order two-fragment
       datagrams of 530-byte frames from all four taps to owner 0, a frame every 556 byte
       times (98.9% of line rate, so that every tool stays within its line rate with the
       outer tag), every fragment a group of its own. Its long variant (500 datagrams per
       tap, 4.4 ms) is the load test. It passes with every fragment exact and the tagged
       tools at 99.56% to 99.63% of line rate, and with the owner's output delayed by 16
       cycles, the bus cost of a mark per group at the interface's bound, it fails 290
       checks with 218 fragments dropped at admission. Delayed by 5 cycles, to the
       interface's bound of 8 cycles from grant to first beat (96%), it passes. The short file (one datagram per tap) is too short
       to load the bus.
   * - C2
     - A fragment with ``tool_valid`` finds no released context of that tool: its
       context was reclaimed or closed after the table was updated, a fingerprint
       collision in the table gave it another datagram's tool, or a commit changed the
       tool of a duplicate first fragment. If the owner holds it without answering, the
       placeholder blocks the release queue until the hold timeout (500 us), and the tap
       overflows that queue in 33 us.
     - high
     - The owner answers the placeholder at once with an empty group and handles the
       fragment as uncovered (specification, Owner engine).
     - Fixed. The owner's match stage queues the mark alone for such a fragment.
       ``tests/unit/owner`` (a mark for a stale placeholder), ``models/credit.m`` (the
       planted fault without the empty group stops the scheduler).
       ``tests/cases/review_stale_placeholder`` covers the collision at the top level: later
       fragments of one datagram take a colliding datagram's tool from the table and find
       their own context holding, released for another tool, and closed. Frames of the
       flow follow each placeholder in its queue, and in the long variant five 1,000-byte
       frames follow the last one, enough to overflow the queue if the answer waited for
       the hold timeout. ``tests/cases/table_collision`` covers the released case as well.
       Without the mark on the holding path the short file fails two checks (an order
       chain and ``TX_GROUPS`` of tool 0) and ``table_collision`` passes. Without it on the
       released path both failed (11 and 2 checks, on the RTL before the outer tag and a
       first version of the file that carried the load). The race of a reclaim or close
       against the table update, and the commit case, are not generated at the top level.
       The reference model refuses a fragment parsed within 15 us of its table entry's
       removal, because the order of the close notice and the lookup depends on crossbar
       timing, and it refuses a first fragment whose tool differs from its context's.
       Those causes stay covered by ``tests/unit/owner`` and ``models/credit.m``, which
       leave out the parser's side of the race (its lookup against the close notice) and
       the scheduler at the pins.
   * - C3
     - An IPv6 first fragment whose extension chain exceeds the bound is sent as
       unfragmented, while its later fragments, with a shorter chain, go to the owner,
       wait for a first fragment that never comes, and expire.
     - low
     - A frame that hits the bound after a Fragment header with offset 0 and M set is a
       first fragment, hashed with both ports zero and sent to its owner like any first
       fragment, so its later fragments join it at one tool. ``IPV6_CHAIN_LIMIT`` still
       counts it, and a frame that hits the bound before any such Fragment header stays
       unfragmented (specification, Headers).
     - Fixed in the parser. ``tests/unit/parser`` (first fragments stopped after the
       Fragment header at the seventh header, past byte 256 and past the frame end, each
       with later fragments before and after it, the later ones covered from the table;
       the bound before and at the Fragment header left unfragmented),
       ``tests/cases/ipv6_chain_first`` (first fragments stopped at the seventh header
       and at byte 256 after their Fragment header, their later fragments held first),
       ``tests/cases/ipv6_chains``, ``tests/model/test_parser.py``.
   * - C4
     - The test of row A12 (first fragments 60 us late at full skew) exceeds a pool when
       several taps hold 14 fragments at one owner at once: 14 x 17 + 17 = 255 cells.
       The reserve serves one first fragment per owner at a time.
     - low
     - The envelope allows 13 held fragments per tap (57.2 us) and one datagram per
       owner on the reserve (61.6 us), and the scenario keeps to it.
     - Fixed in the specification (Lossless envelope). ``tests/cases/skew_530`` keeps to
       it, with pools at most 204 of 240 cells.
   * - C5
     - The tool enable bits of ``CONTROL`` have no stated behaviour. If a disabled tool
       simply gets no grants, fragments for it hold owner cells that every tool shares,
       and fragments for enabled tools are dropped at admission.
     - medium
     - A disabled tool port takes its frames at the crossbar's rate and discards them
       whole, decided at D0, without charging ``tx_free``. It counts them in
       ``TX_DISABLED_DISCARDS`` (tool counter 9). Placeholders, groups and owner
       releases run as usual, so the owners free their cells at once (specification,
       Tool scheduler and transmit MAC).
     - Fixed. ``tests/unit/tool`` (nothing at the pins, the counter, ``tx_free``
       unchanged, the bit changed in mid-frame, sent and discarded frames interleaved),
       ``tests/cases/tool_disable`` (tool 2 disabled in traffic and loaded by four taps
       at line rate, six fragments of 48 cells from one tap to one owner, a group, then
       enabled again), ``tests/model/test_broker.py``. ``tests/cases/tap_disable`` (a tap
       disabled and enabled again in traffic).
   * - C6
     - ``TX_ABORTS`` counts frames cut by a ``core_clk`` reset, but that reset's sweep
       clears every counter.
     - low
     - The tool port keeps the abort in ``tx_clk`` and reports it after the sweep.
     - Fixed. ``tests/unit/tool`` (one ``TX_ABORTS`` after core ready).
   * - C7
     - ``CONTEXT_REFUSALS`` could be read as a separate drop or as a part of
       ``ADMISSION_DROPS_OWNERk``, and conservation sums differ by it.
     - low
     - It is a part of the admission drops (specification, Routing and admission), as the
       reference model counts it.
     - Fixed in the specification.
   * - C8
     - The reference model accepted scenarios whose tool backlog reached 6,000 bytes,
       above the burst tolerance guaranteed with 2,000-byte frames (4,628 bytes).
     - low
     - The model's limit is the specification's figure for 2,000-byte frames, 4,628
       bytes once the transmit FIFO's margin of 8 words is counted.
     - Fixed. The reference model refuses an exact scenario whose backlog, outer tag
       included, exceeds 4,628 bytes. No scenario, short, long or rate run, needed a
       change for it. The largest backlog is 4,413 bytes (``review_group_append``).
       ``tests/model/test_tags.py`` (the limit, and a tagged share 16 bytes over it refused
       while 4,628 bytes pass).
   * - C9
     - A value above a timeout's field is read two ways. The host block clamps the whole
       32-bit word (0x200 written to ``HOLD_TIMEOUT`` gives 500), while the reference model
       first keeps the field bits (0x200 gives 0, clamped to 1).
     - low
     - The whole written value is clamped (specification, SPI and registers), and the
       model follows it.
     - Fixed. ``tests/cases/timeout_clamp`` (0, 0xFFFFFFFF, 0x200, 0 and 0x10000
       written and read back, and expiries that depend on the clamped values),
       ``tests/model/test_broker.py``.
   * - C10
     - When a tap's crossing resets (``rx_clk`` reset or clock loss), frames stored in the
       receive FIFO behind the one the parser reads are discarded without a counter of
       their own, although ``RX_FRAMES`` counted them.
     - low
     - ``RX_RESET_DROPS`` (receive MAC counter 10) counts them, and a frame cut by an
       ``rx_clk`` reset is closed and counted by the receive MAC alone, so a good frame is
       never also counted in ``RX_CUT_FRAMES`` (specification, Tap accounting).
     - Fixed. ``tests/unit/tap`` (clock stopped with frames waiting, no stale frame;
       ``rx_clk`` resets swept over the end of a good frame, each frame counted once).
       ``tests/cases/reset_rx_fifo`` (rx_clk resets 24 to 120 ns after a good frame),
       ``reset_rx`` and ``tap_loss`` check ``RX_FRAMES`` against ``FRAMES_IN`` plus
       ``RX_RESET_DROPS`` and that every frame is counted once.
   * - C11
     - The plan gives the crossbar 8 block RAMs per source for five queues of 512 words,
       and the requirements' table 32 in all. Five queues of 512 x 64 bits are 163,840
       bits, more than the 147,456 of eight DP16KD, so the queues cannot fit at any width.
     - medium
     - The queues keep the interface note's 512 words and take 40 block RAMs (two per
       queue), 8 above the requirements' figure. The device has 208.
     - Recorded as a miss of the requirements' figure (40 against 32). Utilization report
       of the full-size run.
   * - C12
     - The fragment key is fixed and public and the hash is linear, so datagrams with one
       fingerprint are easy to craft. Each further hit costs the match 7 (IPv4) or 12
       (IPv6) cycles. With three open contexts on one fingerprint an IPv6 fragment takes
       36 cycles to match, while at full skew the owner input delivers a minimum IPv6
       fragment every 17 to 23 cycles. The 16-entry descriptor queue then overflows, and
       the owner loses a descriptor and its cells, which never return to the pool.
     - high
     - Proposed: every fragment waiting for the match holds a context credit, so at most
       4 x 15 + 1 = 61 can wait. A descriptor queue of 64 entries never overflows, and
       colliding traffic then only slows the owner until its sources are refused at
       admission (``CONTEXT_REFUSALS``).
     - Fixed: the descriptor queue and its key entries hold 64 frames.
       ``tests/unit/owner`` (sixty colliding later fragments and a reserve first fragment
       back to back, peak 53 queued; the 16-entry queue trips the overflow assertion).
       ``tests/cases/review_collision_skew`` crafts the collisions at full skew: eight IPv6
       datagrams with one fragment hash at owner 0, their 74-byte later fragments back to
       back on all four taps, then exact traffic at owner 0 once their contexts have
       expired. How far the queue fills depends on the match's timing, so the model keeps
       the burst optional and checks that every fragment is sent or refused at admission
       and is released or expires. In the long variant (60 us) the parsers refused 41, 40,
       40 and 40 fragments in ``CONTEXT_REFUSALS`` and the other 159 expired. The model
       sets no lower bound on the refusals, so those figures come from the run's log. With
       a 16-entry queue planted the short file (15 us) trips the overflow assertion, and
       with the assertion also removed it fails the sum of owner 0 (32 fragments lost).
       ``review_collision_refusals`` sends 17 crafted later fragments per tap and owner
       against 15 context credits and requires at least 2 refusals per parser, which an
       owner that never refuses fails: with the parser's context test planted out (run
       once, not in CI) all four parsers read 0 refusals against the floor, and
       ``review_collision_skew`` passes on that build. Since release 2.1 the host sets the fragment key
       (row E1), and under a key other than the reset value the same crafted frames spread
       over 76 fingerprints and all owners with no refusal (``review_collision_key``).
       Left open: a host that never writes a key, and an outsider who learns it.
   * - C13
     - A repeated first fragment from a second tap sends an open notice with that tap, so
       the second tap's parser enters the datagram, but the close notice names only the
       first fragment's tap. The second tap's entry then outlives the context. A later
       fragment with the same owner and fingerprint hits it and gets a placeholder, which
       the owner answers with a mark alone (row C2), so nothing is lost but that
       fragment's order is free and the interface note's ``cn_tap`` (the datagram's first
       tap) does not hold for that open notice.
     - low
     - The owner records every tap that was sent an open notice for a context and sends
       each of them a close notice, lowest tap first. ``cn_tap`` names the tap a notice is
       for.
     - Fixed. ``tests/unit/owner`` (repeated first fragment closed by a job, by a reclaim
       and as untracked; close notices to the first tap only fail ten checks). The
       reference model does not generate the case.
   * - C14
     - Found by the pipeline model. A timer job closes the context that a fragment has
       matched, and the handover follows in the next cycle. The fragment must open a new
       context, but the one-cycle-old view of the states still shows the closed one in
       use, so the fragment reclaims another released context although one is free, and
       that datagram's later fragments expire.
     - medium
     - No context is picked in the cycle after a job closes one.
     - Fixed. In the restructured owner a handover cycle lies between a job's close and
       every pick, so the view is never stale. ``tests/unit/owner`` (handover timed into
       the cycle after the close; a view two cycles old fails three checks),
       ``models/owner_pipeline.m``, ``tests/cases/model_cex_job_close_then_open.txt``.
   * - C15
     - Found by the message model. When a fragment is sent without a placeholder because
       its release queue is full, its datagram overtakes the earlier frames of its flow on
       its tap, not only its own fragments, which the flow order rules forbade without
       exception.
     - low
     - The exception is stated in the specification (Flow order) and is limited to that
       datagram. The parser writes every other frame as it would with room, and counts each
       such fragment in ``UNCOVERED_FRAGMENTS`` (parser counter 14). It arises only beyond
       the burst tolerance, which exact scenarios never reach.
     - Fixed. ``tests/cases/model_cex_full_queue_uncovered.txt``, ``tests/unit/parser``
       (a first fragment, a table hit and a reserve grant without a free word, each sent
       uncovered and counted, one free word taking the placeholder, frames of the flow
       written before and after), ``tests/cases/queue_full`` (a release queue filled
       during a tx_clk reset, two fragments counted in ``UNCOVERED_FRAGMENTS``, their
       datagram in no order chain), ``tests/cases/tool_overload`` (four taps feeding one
       tool about four times its line rate: drops and uncovered fragments counted and tied
       to the frames offered, the frames of the other tools exact, the sent frames of the
       overloaded tool in flow order, and both exact again once the queues drain).
   * - C16
     - Found by the ``skew_full`` rate run. Every tool gets one group of five 530-byte
       frames per 22 us, exactly its line rate, and all groups are released by owner 0 on
       one bus. The head prefetch, which runs only between two streamed frames, served the
       lowest list first, so a group for tool 3 waited up to 5.5 us for its head. The
       owner's own slice found its bus full of releases whenever the owner input came free,
       so its first fragments reached the owner up to 14.8 us after their end on the tap,
       against at most 5.1 us for the other taps. A tool that starts a group late never
       catches up at full load, the released fragments wait in the lists holding their
       sources' cells, and at the envelope parsers 1 and 2 dropped 89 later fragments at
       admission.
     - high
     - The prefetch pick is round robin (owner note, Release lists). At the crossbar a tool
       leaves a bus's second slot free while that bus shows a redirect frame, an owner input
       takes a second frame from one bus only while no other bus shows one for it, and a
       bus passed over because it was full keeps its turn (crossbar note, Arbitration).
       Without the last two rules ``skew_min`` overflows the owner's own receive FIFO.
     - Fixed on the RTL of d983b4f: ``skew_full`` rate run (every counter exact, tools at
       998.7 to 999.8 Mb/s), ``skew_min`` and the other rate runs, ``tests/unit/xbar``,
       ``tests/unit/owner``. On the RTL of 9cfbb8f ``skew_full`` lost one fragment of
       parser 1 at admission, because the owner grant's wire register was a second register
       after the source's own and added a cycle between owner transfers. Since 453c17e the
       source hands the grant to the wire register in its take cycle, and ``skew_full``
       passes again with every counter exact and tools at 998.7 to 999.8 Mb/s (long-run
       record, Results on the RTL of 453c17e). The model's largest pool use in that run is
       238 of 240 cells.

Review of the outer tag
-----------------------

The outer tag section of the plan was reviewed against the design as built (specification,
interface note, tool port RTL, the report script and the rate-run generator) by working
cases through it. Nothing was run for the review. The rows below carry its findings.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 28 26

   * - Row
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - D1
     - The host sets TPID 0x88A8, VID 200 for tap 1 and tool 2 untagged, then ``tx_clk``
       alone resets. A settings copy that resets sends 0x8100 and VID 2 until the next
       write, one that does not reset keeps 0x88A8 after a ``core_clk`` reset that returned
       the registers to 0x8100, a write made during a ``tx_clk`` reset never crosses, and
       the first frame after a ``tx_clk`` reset may start before any word has crossed.
     - high
     - The settings word is sent again after every commit and whenever either side's reset
       ends, and the tool port starts no frame after a ``tx_clk`` reset until the first word
       has landed (interface note, Tag settings).
     - ``tests/cases/reset_core``, ``reset_tx``, ``reset_spi`` and ``reset_rx`` commit tag
       settings other than the reset values before their traffic, with a frame and a
       register access in the first cycle after each reset. ``tests/unit/tool`` (each reset
       alone with committed settings, the first frame after a ``tx_clk`` reset, resets in
       the middle of a handshake).
   * - D2
     - The host block sits at the bottom of the die and the transmit MACs at the right of
       all four bands. A single crossing from the host to every tool would be bounded at
       8.0 ns, and an earlier full-size run routed one ``tx_clk`` net from tool 0 to tool 2
       in 10.28 ns.
     - high
     - Each tool keeps a ``core_clk`` copy of the settings inside its own region and crosses
       it by a handshake of its own (specification, Outer tag).
     - The crossing listing of the full-size runs, on every seed that closes: 1.46 to 1.60
       ns against 8.00 for the held word (place and route record, runs 23 and 24).
   * - D3
     - Tagged rate runs that send one frame in 22 errored keep every tool within its
       tagged share, but each parser then sees only 1.420 Mframes/s of good frames, 63.4
       core cycles each, so a parser slowed to 63 cycles a frame would pass them.
     - high
     - Every tap sends good frames at line rate, and the surplus goes to a tool that the
       host has disabled (28.4% of the frames with three tagged tools at their full share).
       The untagged rate runs stay.
     - ``line_rate_min_tagged`` (passes) and ``skew_full_tagged`` (fails, 30 later
       fragments refused at admission because of the disabled tool's releases on the owner's
       bus) beside the untagged rate runs (long-run record).
   * - D4
     - A surplus of 4.5% leaves every tool 0.048% above its tagged rate, which uses up the
       burst tolerance of 4,628 bytes in about 78 ms, longer than a rate run.
     - low
     - The surplus needed is 1 - 84/88 = 4.55%, one frame in 22 (specification, Outer
       tag).
     - The rate-run generator checks every tagged tool's share and backlog against its
       tagged line rate and the burst tolerance (``tests/model/test_long.py``).
   * - D5
     - A tap frame of 1,997 to 2,000 bytes passes the giant check and leaves a tagged tool
       at 2,001 to 2,004 bytes.
     - low
     - The largest frame at the tool-side link is 2,004 bytes (interface note, Tool-side
       frames), and the tool's byte amounts and statistics are sized for it.
     - ``tests/cases/tag_frames`` (a double-tagged 2,000-byte frame leaves a tagged tool
       at 2,004 bytes, counted in ``TX_BYTES``), ``tests/unit/tool``.
   * - D6
     - Changing from TPID 0x8100 with VIDs 1 to 4 to 0x88A8 with VIDs 101 to 104 takes
       several SPI writes of 2.8 us each, and about eight minimum frames per tool leave
       with a mix of settings that the host never set.
     - low
     - The tag registers are shadow copies that become active on ``COMMIT`` and cross as
       one word, and the MAC takes them at the start of a frame.
     - ``tests/cases/tag_commit`` (a commit in mid-traffic, every frame's tag checked
       against the old and the new settings, no return to the old),
       ``tests/unit/tool`` (commits in traffic).

Review of release 2.1
---------------------

The release 2.1 plan (discard grants for a disabled tool and a host-set fragment key) was
reviewed against the design before it was built, by working cases through it. The rows below
carry its findings, with the fix and the tests or runs that cover each.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 28 26

   * - Row
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - E1
     - Tap 0 carries 8,900-byte datagrams as six 1,518-byte fragments. A commit that
       changes the fragment key lands just after datagram D's first fragment, so D's later
       fragments hash to another owner under a new fingerprint, miss every context and open
       a holding context that takes tap 0's whole pool there for up to ``HOLD_TIMEOUT``. A
       core reset that put the fragment key back to its reset value would bring the public
       key back into use until the host commits again.
     - high
     - The specification states the admission refusals for up to ``HOLD_TIMEOUT`` after an
       in-traffic change, all counted, and the change procedure without loss (clear the tap
       enables, wait ``REASM_TIMEOUT``, write the key, ``COMMIT``, enable the taps).
       ``FRAG_KEY0`` to ``FRAG_KEY10`` keep their value through a core reset, with their
       power-up value set at configuration, and the reset stream loads the held key. They
       read as zero (interface note, Register map and Fragment key).
     - ``tests/cases/key_commit`` (a commit with four datagrams open across it, conservation
       and counter bounds up to 70 us after the commit with a 40 us hold timeout, exact
       after), ``key_procedure`` (exact throughout), ``key_reset`` (the new key after a core
       reset, an access in the first cycle after it, ``FRAG_KEY0`` reads zero),
       ``review_collision_key``; ``tests/unit/host`` and ``tests/unit/parser`` (known
       answers under a key other than the reset value, the key kept through a core reset);
       ``tests/model/test_frag_key.py``.
   * - E2
     - Each tool grant reserves 250 words of the transmit FIFO, returned only by events at
       the tool input. A discard grant that reserved like an enabled one would send nothing
       there, so after two discard grants 500 words would stay reserved, and the scheduler
       would never grant that tool again, even after it is enabled.
     - high
     - A discard grant, mark included, reserves no transmit FIFO credit and no tool input
       and skips the ``tx_free`` test. One sample of the enable bit at the scheduler's
       availability step decides both (crossbar note, Discard grants).
     - A simulation assertion that a quiet tool's reservation is back at 250 words;
       ``tests/unit/xbar`` (``disable_1``, ``disable_2``: one tool disabled for 200 to 3,000
       cycles in random traffic, order and conservation checked, reservation and
       ``tx_free`` at idle at the end; ``flood``); the top-level testbench's idle credit
       check after every scenario; ``tests/cases/tool_switch_traffic`` (a tool disabled and
       enabled in traffic, ``TX_FRAMES`` plus ``TX_DISABLED_DISCARDS`` equal to the frames
       routed to it).
   * - E3
     - A statistics strobe may fire at most 30 times in any 201 cycles. A discard at the
       grant needs no bus transfer, so a disabled tool can discard every five cycles, and a
       port discard and a grant discard can fall in one cycle, so ``TX_DISABLED_DISCARDS``
       would come up short.
     - medium
     - Discards at the grant have a strobe of their own (tool strobe 11) with an
       accumulator sized for one event a cycle, added into ``TX_DISABLED_DISCARDS`` at its
       drain (interface note, Counter sources).
     - ``tests/unit/xbar`` (``flood``: tool 2's four queues of minimum frames and 20 owner
       frames, 245 discards in 1,873 cycles, strobes exact); ``tests/unit/host`` (the
       grant-discard strobe in every cycle for 3,000 cycles beside port discards, counter
       exact); ``tests/cases/tool_switch_stalled`` (224 minimum frames held in tool 2's
       release queues, then discarded, ``TX_DISABLED_DISCARDS`` exactly 224).
   * - E4
     - Owner 0's bus carries tap 0's redirect frames to owner 0 as well as every release. In
       ``skew_full`` that is 227 k x 70 cycles beside 909 k releases x 73 cycles, about 91%
       busy rather than the 70% of the first estimate, and a discard grant relieves only the
       runs with a disabled tool.
     - medium
     - Every rate run prints owner 0's busy share of core cycles, measured by the top-level
       testbench from the take of a grant to the last beat, and a rate run without that
       line fails. Discard grants in the crossbar (row E2) keep the disabled tool's frames
       off the bus but not off the owner's read time. Two later changes that hand a
       discarded frame to the owner's walker took the bus to 71 to 74% busy, but they moved
       the release order at the edge of the envelope and were not kept.
     - The long-run record (Discard grants at full skew): 89.29% busy in ``skew_full`` and
       88.75% in ``skew_full_tagged`` before and after the discard grants, 71.24% with the
       walker handover. ``skew_full_tagged`` still fails (README, known issues).

Review of release 2.2
---------------------

The release 2.2 plan (a disabled tool's fragments freed at the owner's list decision) was
reviewed against the design before it was built, by working cases through it. The rows
below carry its findings.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 28 26

   * - Row
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - F1
     - If a discarded covered later fragment at cell 300 became the context's open group,
       the walker frees cell 300, the input reuses it, and after the enable an uncovered
       later fragment is appended behind it into another datagram's chain. If a discard
       cleared the group, a group of tool 1 still waiting in its list loses its open flag
       and a later fragment of its tap leaves before it. If a discarded first fragment left
       the group, a reopened context keeps its previous datagram's group and a fragment of
       the new datagram is sent to that group's tool.
     - high
     - A discarded first fragment (the operation that releases the context, marked
       ``OP_RELEASE``) clears the open group, as a first fragment without ``tool_valid``
       does. A discarded covered later fragment or append leaves it as it was
       (specification, Owner engine, Discard at the list decision).
     - ``tests/unit/owner`` (``discard_group_set``, ``discard_first_clears``,
       ``discard_append_leaves``, ``discard_append_across``);
       ``tests/model/test_owner_discard.py``; ``tests/cases/tool_disable_held``;
       ``models/credit.m`` (the enable read freely at every owner operation and grant, the
       three sequences among its planted faults).
   * - F2
     - In ``skew_full_disabled3`` owner 0 would count 1,000 frames freed by its walker in
       ``HOLD_EXPIRED_FRAGMENTS``, so ``TX_DISABLED_DISCARDS`` counts them twice; without
       that the owner's identity is 1,000 short; sharing the streamer's strobe loses events
       that fall in one cycle. ``TX_OWNER_FRAMES`` of the disabled tool falls to near zero
       against its definition.
     - medium
     - Owner counter 14 ``DISABLED_DISCARDS`` on a strobe of its own, with the tool in the
       owner's byte field, added with the grant discards into ``TX_DISABLED_DISCARDS`` by an
       11-bit accumulator per tool. ``HOLD_EXPIRED_FRAGMENTS`` for expiry chains only. The
       owner identity gains the new counter, and ``TX_OWNER_FRAMES`` counts frames granted
       from an owner (interface note, Counter sources).
     - ``tests/unit/owner`` (the identity after every scenario, ``discard_beside_expiry``);
       ``tests/unit/host`` (five discards a cycle for one tool, owners naming different
       tools); every counter exact in ``skew_full_disabled0`` to ``3`` and
       ``skew_full_tagged`` (runs/long).
   * - F3
     - A new chain linked behind the chain being walked through the frame RAM is lost,
       because the walker frees a frame's first cell (its frame number) soon after reading
       its entry, and the later link write lands in a new frame's entry. Linking in walker
       registers merges an expiry chain with a discard chain. A small queue stalls the list
       engine after a mass expiry.
     - medium
     - A FIFO of 64 chain records (head, tail, kind, tool) fed by discards and expiries
       alike, a push waiting only while it is full, and no linking through the frame RAM
       (owner note, Walker).
     - ``tests/unit/owner`` (``discard_beside_expiry``, ``walker_full``: 64 records and
       operations waiting, every cell back); an assertion that no record is pushed into a
       full FIFO; ``HOLD_EXPIRED_FRAGMENTS`` and ``DISABLED_DISCARDS`` exact at the top
       level.
   * - F4
     - Release 2.1's walker handover took a disabled tool's frames off owner 0's read path,
       and ``skew_full_disabled0`` then refused 2 fragments with the pool at 238 of 240
       cells. Freeing the frames at the owner moves the enabled tools' grants again, so the
       claim that pool use only falls has no bound behind it.
     - medium
     - The claim is dropped. The six full-skew runs are run with the pool probe before and
       after, and a refusal in a run that passed in 2.1 is traced to the enabled release
       that moved. The first build refused one fragment in ``skew_full_disabled2``: owner
       0's bus served tools 0 and 1, whose transmit FIFOs were full, three times while tool
       3's group waited 4 us with an empty FIFO. A tool with 128 words or fewer in its FIFO
       and no frame on its way is now low, and at the tool pick a tool that is not low does
       not ask for a bus on which a low tool has a candidate (crossbar note, Arbitration).
     - The long-run record (Release 2.2): lowest pool of every source at every owner and
       owner 0's busy share before and after, in ``skew_full``, ``skew_full_disabled0`` to
       ``3`` and ``skew_full_tagged``; the generator's pool check, which counts a disabled
       tool's frames as held until the splice and the walk; ``tests/unit/xbar``
       (``low_tool``: a low tool granted within one transfer end, no tool starved beyond
       1,360 cycles).

Review of release 2.3
---------------------

The area recovery of release 2.3 rewrote logic in the owner's lists, credit and match, the
owner's input, the parser's hashes and datagram table, and the crossbar's queues, sinks and
scheduler, with no change intended at any unit's ports. Each rewritten block was reviewed
by reading, by working concrete cases through the new logic, and given new unit tests
written from the specification. No case showed a difference at a unit's ports. The rows
below carry what the reviews found and the cases that decided whether the owner pipeline
model had to change. The recovered logic routed worse than release 2.2 and was not released
(runs/pnr), so rows G1 to G3 and G5 describe the recovered RTL in the history (704462f).
Row G4 holds for the released logic as well.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 28 26

   * - Row
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - G1
     - A frame's record is now written once, at the frame's first entry write. Before, the
       tail of a held chain, the tail of a list and the frame an append reads had their
       record rewritten. Had any rewrite changed the value, the record read at a refill or
       by the walker would be stale.
     - none shown
     - Each old rewrite wrote the frame's own record again (the match sets a chain's tail
       record to that frame's record, and a list's tail record was always its tail frame's),
       so the value never changed. A simulation check compares every record read with the
       one written at step 1.
     - ``tests/unit/owner`` (``scenario_records``: splices, appends at the head, tail and
       inside, discards, exact flags and credits); old and new owner outputs identical over
       471,269 cycles of the unit testbench.
   * - G2
     - The timer scan and a job now share one age subtraction and registers, and a hold
       expiry's free chain operation and a closing job's notice pass through the commit's
       ``r_op`` and the reclaim's notice register. A job meeting a commit's C1 to C7 or a
       reclaim's C2 and C3 would overwrite one of them.
     - none shown
     - A job starts only with the commit idle or waiting at C0, and no commit leaves C0
       while a job runs (hazard rule 5 of the owner note), so the two never meet. The scan
       holds while a job is pending. No stage, table, stall or bypass of the owner pipeline
       model changed, so the model is unchanged.
     - Assertions in ``npb_owner_match`` (no job during C2 and C3, the free chain operation
       in ``r_op``, the job's notice fields); ``tests/unit/owner`` (hold and reassembly
       expiry at the boundary for settings 1 to 511 and 1 to 65,535, expiries amid
       commits, pick order with all 64 contexts open); the old and new match side by side
       over the unit testbench, 0 differences in 1,431 list operations.
   * - G3
     - The crossbar queue's free count now takes the write as the carry of one adder, and
       the read address is one register moved by one adder. A skip in the cycle of a write,
       or a pointer wrap at 511 and 1023, would be counted wrong if a term were lost.
     - none shown
     - Every combination of skip, pop, beat and write was worked through the one adder.
       Skip, pop and start never come together, which an assertion in the queue checks.
     - ``tests/unit/xbar`` (``queue_edges``: a queue filled to exactly 512 words across
       both wraps, skips of 1-word and 2,000-byte frames beside writes, a reset in the
       middle of a write; a free-count check against a testbench count in every run).
   * - G4
     - For two cycles at the start of a crossbar reset, ``ready`` is still high, so a
       queue takes in a word that the reset then loses. Release 2.2 does the same.
     - open
     - Not fixed. Whether a parser can write in those two cycles was not checked.
     - None yet (known issues).
   * - G5
     - The parser's header words are kept once, in eight byte-lane RAMs with their own read
       addresses, and the destination byte is read a step ahead. If the two bytes of one
       step fell in one lane, one of them would be wrong.
     - none shown
     - The lane gap between the two reads is 1 (IPv6), 5 (IPv4), 7 (MAC) and 1 in the last
       step, for every VLAN count, so they never share a lane. An assertion checks each lane
       read address against the indices.
     - ``tests/unit/parser`` (``hash_tuples``: hashes against an independent Toeplitz for
       every VLAN count, both IP versions and MAC frames; ``key_change``, ``map_words``,
       ``commit_in_job``, ``release_room``, ``landed``); old and new hash units side by side,
       0 differences over about 18,600 jobs.

Review of release 2.4
---------------------

Four defects were shown in simulation of release 2.3, at the top level and in the tap and
tool units. Each row names the test that failed on release 2.3 and passes on 2.4.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 28 26

   * - Row
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - H1
     - Uncovered fragments of tap 2 wait in the owner's free list behind a tool backlog. A
       table hit of tap 0 then starts a new group, and tap 2's next uncovered fragments are
       appended to it. The group's placeholder reaches the head of its queue first, so
       tap 2's later fragments leave ahead of its earlier ones. A first fragment repeated on
       tap 2, or groups of one datagram in two lists, overtake in the same way.
     - high
     - After the release only the first fragment's tap starts groups (a covered fragment of
       another tap is answered by a mark and appended), so a datagram's groups lie in one
       list. A group list's head frame is not offered while its context has a free-list frame
       not yet granted. Free lists wait for nothing, so no wait cycle forms. Every frame of a
       datagram leaves the owner in the order the owner took it.
     - ``tests/cases/order_free_list``, ``order_first_again``, ``order_two_lists`` (short
       list), ``tests/unit/owner`` (``other tap``, ``behind free``, ``clear meets load``,
       ``reused context``, ``discard last free``), ``models/credit.m`` (order property with
       the plants of both rules).
   * - H2
     - At full skew with first fragments of 24 to 176 bytes, a parser held a first fragment
       in the admission step while four of its first fragments waited for their open
       notices, up to 182 cycles at a time. The slice stalled behind it and the receive FIFOs
       dropped frames, unfragmented ones among them, while the owner refused nothing.
     - high
     - Such a first fragment is dropped at admission and counted in
       ``ADMISSION_DROPS_OWNERk``. It takes no credit and gets no placeholder, so every
       forwarded first fragment is still in the table and the parser never waits for a
       notice.
     - ``skew_small_mixed`` (long list), ``tests/unit/parser`` (the fifth first fragment
       dropped and counted, then sent after a notice).
   * - H3
     - A ``tick_us`` strobe 1 to 5 cycles after a core reset met an interval in which the
       sampler and divider, still leaving reset, had shown no toggle, and declared a clock
       loss with RXC running. The tap's receive domain was then held in reset for 100 us.
     - medium
     - The interval in which the core reset ends counts as an interval with toggles.
       ``tick_us`` may have any phase and may run through a core reset. In the broker the
       first strobe comes about 90 cycles after the reset, so the case did not arise there.
     - ``tests/unit/tap`` (strobe 1 to 90 cycles after the release, running through the reset
       and restarted after it).
   * - H4
     - A frame cut by a core reset that ended while ``core_rst`` was still asserted in
       ``tx_clk`` was never counted in ``TX_ABORTS``, because the pending flag sat in the
       block that the synchronized core reset clears.
     - medium
     - The pending flag is reset only by the ``tx_clk`` domain's own reset and cleared when
       it is counted after ``core_ready``.
     - ``tests/unit/tool`` (``test_abort_distance``: the reset at 1 to 140 ``tx_clk`` cycles
       before the end of a 400-byte frame).
