LPM engine interface
====================

The engine looks up a 64-bit key (the routed half of an IPv6 destination) and returns a 16-bit next-hop index with the length of the matched root level. It accepts one lookup per core clock cycle and returns each result exactly ten cycles later. A byte-wide control ring on its own clock writes the tables, inserts and deletes root prefixes, reads words back and starts the memory BIST. A 560-bit header bus of the neighbouring pipeline passes through the block with a fixed delay of two cycles.

The plan, the floorplan and the derivation of the sizes are given in "LPM engine specification".

Ports
-----

Every port is timed to the clock in the Clock column, and "async" marks an input that is synchronized inside.

================== === ===== =========== ================================================================================
Port               Dir Width Clock       Function
================== === ===== =========== ================================================================================
``core_clk``       in  1                 Core clock, 1.0 GHz.
``core_rst_n``     in  1     async       Core reset, active low. Asserts at once and releases two ``core_clk`` edges
                                         after it goes high.
``req_valid``      in  1     core        A lookup request is offered.
``req_ready``      out 1     core        The engine takes the request in this cycle. Does not depend on ``req_valid``.
``req_key``        in  64    core        Lookup key. Bit 63 is the first bit of the address.
``req_tag``        in  16    core        Opaque tag, returned with the result.
``res_valid``      out 1     core        A result is presented. There is no ready, and the consumer takes every result.
``res_tag``        out 16    core        Tag of the request.
``res_next_hop``   out 16    core        Next-hop index.
``res_level``      out 3     core        Matched level, 0 for the /0 table and k/8 for a root of length k.
``res_ecc``        out 2     core        Bit 0 is set when a single-bit error was corrected, and bit 1 when an
                                         uncorrectable error was seen.
``bus_in``         in  560   core        Pass-through header bus, west edge.
``bus_out``        out 560   core        ``bus_in`` delayed by two cycles, east edge.
``ring_clk``       in  1                 Control ring clock, 125 MHz, asynchronous to ``core_clk``.
``ring_rst_n``     in  1     async       Ring reset, active low. Asserts at once and releases two ``ring_clk`` edges
                                         after it goes high.
``ring_in_data``   in  8     ring        Ring byte from the previous engine.
``ring_in_frame``  in  1     ring        High on every byte of a frame.
``ring_out_data``  out 8     ring        Ring byte to the next engine.
``ring_out_frame`` out 1     ring        Frame marker to the next engine.
``test_mode``      in  1     static      Scan test mode. Low in functional use.
``test_frame``     in  1     core        Starts the 4 ns scan frame (test mode only).
``scan_en``        in  1     async       Scan shift enable (test mode only).
``scan_in``        in  16    shift group Scan chain inputs, chain ``4g+c`` in group ``g``.
``scan_out``       out 16    shift group Scan chain outputs. Tied low in the RTL, driven by the chains in the netlist.
================== === ===== =========== ================================================================================

Lookup
------

A request is taken at a rising edge of ``core_clk`` at which ``req_valid`` and ``req_ready`` are both high. Call that edge 0. The result registers load at edge 9, so ``res_valid`` is high and the result fields are stable from edge 9 to edge 10. The consumer samples them at edge 10, which gives a latency of ten cycles for every request. Results come out in request order, one for each request taken, and no other cycle has ``res_valid`` high. While ``res_valid`` is low the result fields hold their last values. After a core reset they are zero.

``req_ready`` is low while the core is in reset, during the table clear that follows every core reset, while BIST runs, and for one cycle in each slot taken by a command (see Commands). It is high in all other cycles.

Levels
~~~~~~

Level ``L`` (0 to 7) stands for roots of prefix length ``k = 8L``. Level 0 is the /0 subtree, held in the direct table. Level 1 (/8) roots are also held in the direct table. Levels 2 to 7 (/16 to /56) each have a hashed root table.

For a key ``K``, the prefix of level ``L`` is ``p = K[63:64-k]`` (``k`` bits), and the byte that indexes the subtree below a root of level ``L`` is ``b = K[63-k:56-k]``.

Direct table
~~~~~~~~~~~~

256 words, indexed by ``K[63:56]``. A word holds the /0 leaf for that byte and the /8 root whose prefix is that byte.

===== ================================
Bits  Field
===== ================================
15:0  leaf, the next hop for level 0
16    root valid (level 1)
23:17 root pointer (level 1)
28:24 Hamming check bits ``c[4:0]``
29    overall parity
31:30 unused, written as zero by WRITE
===== ================================

A /8 root hits when its valid bit is set and its pointer is below 112.

Root tables
~~~~~~~~~~~

Each of levels 2 to 7 has 64 rows of ``WAYS`` ways (``WAYS`` = 4 in this design, and 2 to 4 are supported). Way ``w`` of a row occupies bits ``58w+57 : 58w``.

================= ==========================================
Bits within a way Field
================= ==========================================
0                 valid
7:1               pointer
57:8              tag, ``p[k-1:6]`` zero-extended to 50 bits
================= ==========================================

The check bits follow the last way. The Hamming bits ``c[r-1:0]`` are at ``58*WAYS + r - 1 : 58*WAYS`` and the overall parity at ``58*WAYS + r``, with ``r`` = 8 for three or four ways and 7 for two. The rest of the 256-bit row is unused and written as zero by WRITE and by inserts.

The row of a prefix is ``p[5:0] XOR H_L(p[k-1:6])``. The hash ``H_L`` folds ``x = p[k-1:6]`` (``k - 6`` bits) to six bits. It zero-extends ``x`` to a multiple of six bits, cuts it into chunks ``x_j = x[6j+5:6j]`` and forms ``H_L = XOR over j of rotl6(x_j, (j + L) mod 6)``, where ``rotl6(v, n)`` rotates a six-bit value left by ``n``. The tag and the row together give the prefix back, so two prefixes never share a tag within a row.

A root of level ``L`` hits when some way of the prefix's row is valid, holds the prefix's tag and has a pointer below 112. When several ways hit, the lowest-numbered way wins. A row with an uncorrectable error does not hit.

Leaf banks
~~~~~~~~~~

A pointer names one of 112 subtrees by bank ``ptr[6:4]`` (0 to 6) and slot ``ptr[3:0]``. Each bank has 2048 words of two leaves. The word address is ``{ptr[3:0], b[7:1]}``, and ``b[0]`` picks the leaf.

===== =============================
Bits  Field
===== =============================
15:0  leaf for even ``b``
31:16 leaf for odd ``b``
37:32 Hamming check bits ``c[5:0]``
38    overall parity
===== =============================

Result
~~~~~~

The selected level is the highest level ``L`` in 1 to 7 whose root hits. ``res_level`` is ``L``, and ``res_next_hop`` is the leaf at byte ``b`` of the selected level in the subtree that the root's pointer names. When no root hits, ``res_level`` is 0 and ``res_next_hop`` is the leaf field of the direct word. Data with a corrected error is used corrected. A direct or leaf word with an uncorrectable error is used as read, without correction.

``res_ecc`` is the OR of the flags of every word that the lookup read. These are the direct word, all six root rows, and the leaf word when a level above 0 was selected, so an error in a row that did not win is reported too.

Error correction code
~~~~~~~~~~~~~~~~~~~~~

All three word types use one extended Hamming code. For ``D`` data bits, ``r`` is the smallest number with ``2^r >= D + r + 1`` (5 for the direct word, 8 for a root row of four ways, 6 for a leaf word). Number the positions of a Hamming codeword 1 to ``D + r``. Positions that are powers of two hold the check bits, and the data bits ``d[0]`` to ``d[D-1]`` fill the other positions in increasing order. Check bit ``c[t]`` is the XOR of the data bits whose position has bit ``t`` set. The overall parity is the XOR of all data and check bits. The stored word is ``{parity, c[r-1:0], d[D-1:0]}`` from the top down. An all-zero word is therefore a valid codeword of all-zero data.

On a read, the syndrome ``s`` is ``c`` XOR the check bits computed from the data read. ``e`` is the XOR of the ``D + r + 1`` bits of the codeword, and the unused bits take no part.

=============================== ===== ==============================================
``s``                           ``e`` Outcome
=============================== ===== ==============================================
0                               0     clean
0                               1     parity bit flipped, data clean, corrected flag
a position of a check bit       1     check bit flipped, data clean, corrected flag
a position of data bit ``d[i]`` 1     ``d[i]`` is inverted, corrected flag
above ``D + r``                 1     uncorrectable flag
not 0                           0     uncorrectable flag
=============================== ===== ==============================================

Control ring
------------

The engines of the ASIC sit on one ring of bytes clocked by ``ring_clk``. Each engine passes every byte through one register. At a ``ring_clk`` edge, ``ring_out_data`` and ``ring_out_frame`` are what ``ring_in_data`` and ``ring_in_frame`` were at the edge before, except where this engine rewrites a byte as described below. A frame is a run of bytes with ``ring_in_frame`` high. Byte 0 of a frame is its header.

=========== =========
Header bits Field
=========== =========
3:0         hop count
7:4         opcode
=========== =========

An engine that receives a header with a hop count other than zero passes it on with the count decremented by one. The engine that receives hop count zero executes the frame and passes the header on with hop count 15. The next 15 engines only count it down, so on a ring of up to 16 engines it returns to the master before any engine executes it again. Byte 1 is the status byte, which the executing engine rewrites as it passes:

=========== ==========================================================
Status byte Meaning
=========== ==========================================================
0x00        left by the ring master, so no engine executed the frame
0x01        taken
0x02        busy, nothing done, and the master repeats the frame later
0x03        unknown opcode, nothing done
=========== ==========================================================

A busy engine answers 0x02 whatever the opcode. The engine is busy while a command is still running, while the core is in reset or clearing its tables, while BIST runs, and while the two sides come up after a reset of either domain. At the rated clocks (1.0 GHz ``core_clk``, 125 MHz ``ring_clk``) the busy time after each event below is at most the given number of ``ring_clk`` cycles, and a frame whose header arrives later is not answered busy on its account.

=================================== ============================
Event                               ``ring_clk`` cycles, at most
=================================== ============================
end of the clear after a core reset 6
``ring_rst_n`` rises                10
last slot of a command              8
=================================== ============================

A taken command is executed only if the frame is exactly as long as its opcode needs, counted from the header to the last byte with ``ring_in_frame`` high. A frame that is shorter or longer is dropped, and the status byte that already passed still reads 0x01. Multi-byte fields are sent most significant byte first.

====== ========= ===== ================================================================================
Opcode Name      Bytes Payload after the status byte
====== ========= ===== ================================================================================
0x1    WRITE     37    table (1), address (2), data (32). Stores the data bits of the table's word
                       format with check bits computed by the engine.
0x2    WRITE_RAW 37    as WRITE, but the whole macro word (32, 256 or 39 bits) is stored as given,
                       check bits included, for error injection.
0x3    INSERT    12    level (1), prefix (8), pointer (1). The prefix is a key whose top ``k`` bits are
                       the prefix, and the rest is ignored.
0x4    DELETE    11    level (1), prefix (8).
0x5    READ      5     table (1), address (2). Reads one macro word into the read-back register.
0x6    READBACK  35    33 bytes that the engine overwrites with the flags of the last READ (bit 0
                       corrected, bit 1 uncorrectable) and then the whole macro word, zero-extended to
                       256 bits.
0x7    STATUS    6     4 bytes that the engine overwrites with the status register.
0x8    BIST      2     None. Runs the memory BIST.
====== ========= ===== ================================================================================

Table numbers are 0 for the direct table, 1 to 6 for the root tables of levels 2 to 7, and 8 to 14 for leaf banks 0 to 6. Any other table number, an address at or above the table's depth, and an INSERT or DELETE level outside 2 to 7 give result 3. An INSERT with both its level and its pointer out of range gives result 3, not 4. Data fields are right-aligned in the 32 bytes. READBACK and STATUS are answered as the frame passes and change nothing. Each answer carries one value of the registers, the one that stood when the answer was given. They are also answered busy while the engine is busy.

Status register
~~~~~~~~~~~~~~~

===== =========================================================================================================
Bits  Field
===== =========================================================================================================
13:0  BIST fail, one bit a macro (0 direct, 1 to 6 the root tables of levels 2 to 7, 7 to 13 leaf banks 0 to 6)
14    BIST has completed since the last core reset
15    zero
18:16 result of the last command (table below)
23:19 zero
31:24 count of executed commands, modulo 256
===== =========================================================================================================

Every command that reaches the core counts, whatever its result. READBACK and STATUS do not reach the core and do not count. The status and read-back registers are zero after a core reset.

====== =========================================================================
Result Meaning
====== =========================================================================
0      done
1      INSERT found no free way in the bucket, nothing written
2      INSERT or DELETE found an uncorrectable error in the row, nothing written
3      table, address or level out of range, nothing done
4      INSERT with pointer 112 or above, nothing written
5      DELETE found no valid way that holds the prefix, nothing written
====== =========================================================================

Commands
--------

Commands reach the core one at a time, and each access to a table takes a slot. In a slot ``req_ready`` is low for one cycle, and the access travels down the lookup pipeline in place of a lookup. It reaches the root and direct tables where a lookup taken in the same cycle would read them, and the leaf banks likewise. Slots are at least 32 cycles apart, so at least 62 lookups complete in every window of 64 cycles whatever commands arrive.

====================================================== ========================================
Command                                                Slots
====================================================== ========================================
WRITE, WRITE_RAW, READ in range                        1
INSERT or DELETE that writes                           2 (read, then write)
INSERT or DELETE that writes nothing (results 1, 2, 5) 1 (the read)
any command with result 3 or 4                         0
BIST                                                   none, but lookups stop for the whole run
====================================================== ========================================

INSERT reads the prefix's row. If valid ways hold the prefix's tag, the pointer of the lowest-numbered one is replaced. Otherwise the lowest-numbered way that is not valid takes the root. The row is written back with fresh check bits, so a corrected error in it is cleaned up. DELETE clears to zero the lowest-numbered valid way that holds the tag. A row with an uncorrectable error is never written back, because fresh check bits would hide the error.

Ordering
~~~~~~~~

Where requests meet on one word, the outcome is fixed.

============================================================== ================================================================================
Case                                                           Outcome
============================================================== ================================================================================
A lookup and a write to a word it reads, in adjacent cycles    A lookup taken before the write's slot sees the old word. One taken after the
                                                               slot sees the new word.
A lookup of a row between an INSERT's read slot and write slot It sees the old row.
Back-to-back commands                                          The second frame is answered busy until the first has completed, and runs after
                                                               it. Commands never overlap.
A command while BIST or the post-reset clear runs              Answered busy.
BIST started during traffic                                    Lookups taken before ``req_ready`` falls complete normally. ``req_ready`` stays
                                                               low until BIST has finished.
A ring command during a core reset                             Answered busy, except in the first cycles after ``core_rst_n`` falls (see
                                                               Resets). Nothing reaches the core.
READ while the word is being written                           Impossible, because commands run one at a time.
============================================================== ================================================================================

BIST and clear
--------------

After every core reset the engine writes zero to every word of all 14 macros, taking 2,048 cycles with ``req_ready`` low. The first request can be taken at the 2,054th ``core_clk`` edge after ``core_rst_n`` rises. BIST runs March C- on all 14 macros at once from one address counter: write 0 up, then read 0 and write 1 up, read 1 and write 0 up, read 0 and write 1 down, read 1 and write 0 down, and read 0. Each macro takes part at the addresses below its depth, and a data bit is written to every bit of the word. It takes about 20,500 cycles, leaves every table zero, and sets the fail bits and bit 14 of the status register. Lookups in flight when it starts complete first.

Resets
------

The two clock domains are reset apart, and a reset of one does not reset the other.

- While ``core_rst_n`` is low, ``req_ready`` and ``res_valid`` are low, and they fall with the pin, not at the next clock edge. Lookups in flight are dropped and give no result. The ring node answers frames busy, and a command that had reached the core is lost. A frame whose header arrives in the first two ``ring_clk`` cycles after ``core_rst_n`` falls may still be answered 0x01, and its command is then lost. After release the engine clears its tables and then raises ``req_ready``.
- While ``ring_rst_n`` is low, ``ring_out_data`` and ``ring_out_frame`` are low, falling with the pin. A command that has not yet reached the core is lost, and one that has reached it completes. The core goes on looking up. After release the ring node passes bytes on at once, but it keeps ``ring_out_frame`` low and executes nothing until it has seen ``ring_in_frame`` low, so the tail of a frame that was passing is never taken for a header. The node first samples ``ring_in_frame`` at the third ``ring_clk`` edge after ``ring_rst_n`` rises, so a frame may start at the fourth if ``ring_in_frame`` was low at the third.
- No command is repeated or invented by a reset of either domain. After either reset the next command that is taken runs exactly once.
- ``bus_in`` to ``bus_out`` has no reset and goes on passing data during either reset.

Test mode
---------

``test_mode`` is held high for the whole of a scan test. Every register except the reset and crossing synchronizers and the test clock unit is then clocked by one of four group clocks that pulse once in a 4 ns frame of four ``core_clk`` cycles. A frame counter counts ``core_clk`` cycles modulo four. It is cleared at a ``core_clk`` edge at which ``test_frame`` is sampled high after having been sampled low at the edge before, and counts at all other edges. Call the edge that clears it edge F. The tester may pulse ``test_frame`` once at the start of the test or at the start of every frame.

============= ======== ========== ======== ==========
``scan_en``   Group 0  Group 1    Group 2  Group 3
============= ======== ========== ======== ==========
high (shift)  F + 1 ns F + 1.5 ns F + 2 ns F + 2.5 ns
low (capture) F + 1 ns F + 1 ns   F + 1 ns F + 1 ns
============= ======== ========== ======== ==========

The pattern repeats every 4 ns. With ``test_mode`` high the reset synchronizers pass the reset pins through directly.

``scan_en`` passes through a two-flop synchronizer, and the internal scan enable takes its value at edge F + 3 ns of every frame, after the last pulse. When that changes the internal scan enable, no group pulses in the whole next frame (F + 4 to F + 8 ns), so the scan enable network settles before the next pulse. ``scan_en`` must therefore be stable from two cycles before edge F + 3 ns of the frame in which it is to take effect. The macros are disabled while the internal scan enable is high.

The kit's scan flip-flop has only an inverted output, so a chain may return its input inverted. The chain description written by the flow gives the length, order and inversion of each chain.
