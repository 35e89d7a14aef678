.. ----------------------------------------------------------------------------
.. interface.rst    Ports, registers and behaviour seen from outside
.. ----------------------------------------------------------------------------

=========================
Segrel-LIR interface
=========================

Segrel-LIR resolves the logical interface of each frame of one ingress
pipeline. It takes at most one descriptor per core cycle, looks its key up in
PROFILES hashed exact-match banks and a 16-entry ternary overflow table, picks
the winner by rank and returns the winner's attribute record exactly 11 core
cycles later. Configuration and table contents are written over the register
ring. PROFILES is 6 in this release, and 4 in the derivative of section 7.

This document gives every number and rule that verification needs. Figures
that depend on the layout are in the specification.


1 Ports
=======

1.1 Descriptor and result
-------------------------

Both buses are valid-only. There is no back-pressure, so a descriptor is
taken in every cycle in which desc_valid is high and the core is out of reset.
The port list below is grouped by interface.

==================  ===  =====  ==================================================
Port                Dir  Width  Meaning
==================  ===  =====  ==================================================
core_clk            in   1      Core clock, 1.0 GHz
core_rst_n          in   1      Core reset, active low, asynchronous assertion
desc_valid          in   1      Descriptor valid
desc_handle         in   10     Packet handle
desc_port           in   6      Ingress port
desc_outer_vid      in   12     Outer VID
desc_inner_vid      in   12     Inner VID
desc_tag_present    in   2      Bit 1 outer tag present, bit 0 inner tag present
desc_ethertype      in   16     EtherType
res_valid           out  1      Result valid
res_handle          out  10     Packet handle of the descriptor
res_hit             out  1      A rule matched
res_subif           out  10     Subinterface index, the default index on a miss
res_attr            out  56     Attribute record of that subinterface
res_error           out  2      Bit 0 uncorrectable bank entry (the lookup is
                                a miss), bit 1 uncorrectable attribute record
==================  ===  =====  ==================================================

Every ``res_*`` data field is zero in a cycle where res_valid is low.

1.2 Register ring
-----------------

=================  ===  =====  ================================================
Port               Dir  Width  Meaning
=================  ===  =====  ================================================
ring_clk           in   1      Ring clock, 100 MHz, asynchronous to core_clk
ring_rst_n         in   1      Ring reset, active low, asynchronous assertion
ring_in_valid      in   1      Ring word from the previous node is valid
ring_in_data       in   58     Ring word from the previous node
ring_out_valid     out  1      Ring word to the next node is valid
ring_out_data      out  58     Ring word to the next node
=================  ===  =====  ================================================

ring_out_data is zero in a cycle where ring_out_valid is low.

1.3 Test
--------

=========  ===  =====  ======================================================
Port       Dir  Width  Meaning
=========  ===  =====  ======================================================
scan_en    in   1      Shift enable, low in functional operation
test_mode  in   1      Test mode, low in functional operation
scan_in    in   9      Chain inputs, bits 7:0 core chains, bit 8 ring chain
scan_out   out  9      Chain outputs, same order, low while scan_en is low
=========  ===  =====  ======================================================

Chains are made of ASAP7 scan flops, which have only an inverted output, so
each flop inverts the data that it passes on. The chain lengths and the
number of inversions are given by the scan report of each layout.


2 Lookup
========

2.1 Key
-------

The 46-bit key is built from the descriptor as follows. The VID field of an
absent tag is zeroed before it enters the key.

======  ===========================================================
Bits    Field
======  ===========================================================
45:40   desc_port
39:28   desc_outer_vid, or zero when desc_tag_present[1] is low
27:16   desc_inner_vid, or zero when desc_tag_present[0] is low
15:0    desc_ethertype
======  ===========================================================

2.2 Profiles
------------

Each profile p (0 to PROFILES-1) holds the fields below. Profile p applies to
a descriptor when its enable is set and (desc_tag_present & care) equals
value. A profile that does not apply has no hit, no error and no effect on
any counter, whatever its bank holds.

=====  ===========  ===================================================
Bits   Field        Meaning
=====  ===========  ===================================================
45:0   mask         Key bits that take part in the match
47:46  tag_care     Tag-present bits that are tested
49:48  tag_value    Required value of the tested bits
53:50  rank         Priority, lower wins
55:54  hash_select  CRC-8 polynomial, table 2.3
56     enable       Profile in use
=====  ===========  ===================================================

2.3 Hash
--------

The masked key (key & mask) is hashed by a CRC-8 with the polynomial chosen
by hash_select. The register starts at zero, bits enter most significant
first (key bit 45 first), nothing is reflected and nothing is added at the
end. The 8-bit result is the row address in the profile's own bank.

===========  ==========  ===========================
hash_select  Polynomial  Generator
===========  ==========  ===========================
0            0x07        x^8 + x^2 + x + 1
1            0x1D        x^8 + x^4 + x^3 + x^2 + 1
2            0x2F        x^8 + x^5 + x^3 + x^2 + x + 1
3            0x9B        x^8 + x^7 + x^4 + x^3 + x + 1
===========  ==========  ===========================

A step of the register, for an input bit b, is
``crc = {crc[6:0], 1'b0} ^ ((crc[7] ^ b) ? poly : 8'h00)``.

2.4 Bank entries
----------------

Each bank has 256 rows of 128 bits. Way 0 is bits 63:0 of the row and way 1
bits 127:64. An entry has the layout below.

=====  ========  ==================================================
Bits   Field     Meaning
=====  ========  ==================================================
45:0   key       Masked key of the rule
46     valid     Entry in use
56:47  subif     Subinterface index
63:57  check     SEC-DED check bits over bits 56:0, section 2.6
=====  ========  ==================================================

Check bit i of section 2.6 is bit 57+i of the entry.

A way hits when its profile applies, its entry decodes without an
uncorrectable error, its corrected valid bit is set and its corrected key
equals the masked key. When both ways hit, way 0 is taken. A single-bit
error is corrected before the compare. An uncorrectable way of an applying
profile makes the whole lookup a miss (section 2.7). A way of a profile
that does not apply is not judged.

2.5 Overflow table
------------------

The overflow table has 16 entries held in flip-flops. Entry n matches when
it is valid, ((key ^ value) & mask) is zero, and (desc_tag_present &
tag_care) equals tag_value. The key here is the key of section 2.1, with no
profile mask applied.

=======  =========  =====================================================
Bits     Field      Meaning
=======  =========  =====================================================
45:0     value      Key value
91:46    mask       Key bits that take part in the match
93:92    tag_care   Tag-present bits that are tested
95:94    tag_value  Required value of the tested bits
99:96    rank       Priority, lower wins
102:100  home       Home profile, 0 to 5, or 7 for a rule of no profile
112:103  subif      Subinterface index
113      valid      Entry in use
127:114  unused     Written as given, read as zero
=======  =========  =====================================================

2.6 SEC-DED code
----------------

Bank entries carry 57 data bits and attribute records 56. Both use the same
extended Hamming code with seven check bits. Data bit j is placed at the
j-th position, counted from zero, of the sequence 3, 5, 6, 7, 9, 10, ... of
the numbers from 1 to 63 that are not powers of two. Check bit i (0 to 5) is
the XOR of every data bit whose position has bit i set. Check bit 6 is the
XOR of all data bits and check bits 0 to 5.

On a read, the syndrome s[5:0] is the stored check bits 5:0 XOR the check
bits computed from the stored data, and the parity p is the XOR of all stored
data and check bits. The outcome is as follows.

=====  =========================  ============================================
p      s                          Outcome
=====  =========================  ============================================
0      0                          No error
1      0, or a power of two       Single error in a check bit, data correct
1      position of a data bit     Single error, that data bit is inverted
1      any other value            Uncorrectable (attribute records: 63)
0      not 0                      Uncorrectable
=====  =========================  ============================================

2.7 Candidates and the merge
----------------------------

Each applying profile with a hit offers one candidate, with the profile's
rank, the profile number as its home, and the subinterface of the hitting
way. The overflow table offers the matching entry with the lowest {rank,
home}, and of those the lowest entry number. The winner is the candidate
with the lowest {rank, home, source}, where source is 0 for a bank and 1 for
the overflow table. A bank candidate therefore wins a tie with an overflow
entry of the same rank and home profile, and a rule moved between its bank
and the overflow table with its profile as home keeps its place against
every other rule.

A lookup in which any way of an applying profile is uncorrectable has no
winner: every candidate is dropped, also those of other profiles and of the
overflow table, because the lost rule may have outranked them. The lookup
sets res_error bit 0 and counts in BANK_UNCORRECTABLE once, however many ways
were uncorrectable. A corrected single-bit error, and an uncorrectable way
of a profile that does not apply, drop nothing.

On a hit, res_hit is high and res_subif is the winner's subinterface. On a
miss, res_hit is low and res_subif is the DEFAULT_SUBIF register as read in
the merge cycle (cycle 6 after the descriptor is taken, section 4), for a
lookup with an uncorrectable way too. res_error bit 0 set
therefore always comes with res_hit low. A bad way stays in its row until
the row is written again, so every lookup of a key that hashes to that row
of an applying profile misses until software rewrites it from its own copy
(a raw read returns the damaged way as stored, section 5.3). After a core
reset, DEFAULT_SUBIF reads zero, so software writes it before it enables
the profiles.

The rule above is that of release 1.3, made as ECO 1 on the base layouts.
In the base, an uncorrectable way made only that way a miss, the other
candidates still competed, and a lookup could hit with res_error bit 0
set.

2.8 Attribute fetch and result
------------------------------

The attribute table holds 1,024 records, one for each subinterface, as
64-bit words: attributes in bits 55:0, check bits over them in bits 62:56
(check bit i of section 2.6 in bit 56+i), and bit 63, which is written as
zero and ignored. The record of res_subif is read on every lookup, hit or
miss. res_attr is the corrected attribute field. An uncorrectable record is
returned as stored.

res_error bit 0 is set when a way of an applying profile was uncorrectable,
and the lookup is then a miss (section 2.7). res_error bit 1 is set when the
attribute record was uncorrectable, which does not change res_hit. On a
miss forced by bit 0, res_attr is the record of DEFAULT_SUBIF with its own
bit 1, as for any record read.

2.9 Latency and rate
--------------------

A descriptor taken at rising edge n of core_clk gives its result on the
outputs after edge n+10, so that the next block samples it at edge n+11 (a
latency of 11 cycles). One descriptor can be taken at every edge,
and results leave in the order that descriptors came.


3 Register ring
===============

3.1 Ring word
-------------

=====  =======  ========================================================
Bits   Field    Meaning
=====  =======  ========================================================
57:56  kind     0 read request, 1 write request, 2 read response,
                3 write response
55:54  status   Responses only: 0 done, 1 busy, 2 in reset, 3 bad address
53:48  hop      Requests: nodes still to pass. Responses: nodes passed
47:32  address  Register address, section 4
31:0   data     Write data, or read data of a response
=====  =======  ========================================================

3.2 Node behaviour
------------------

Every word that arrives with ring_in_valid high leaves on ring_out one
ring_clk cycle later, unless the node takes it. The node acts on each
arriving word as follows.

====================================  =========================================
Arriving word                         Word that leaves one cycle later
====================================  =========================================
Request with hop not zero             Same word, hop less one
Request with hop zero, node idle,     Empty slot, or a waiting response. The
core out of reset                     request is opened with the core
Request with hop zero, node busy      Response of the same kind with status
                                      busy, hop zero, address kept, data zero
Request with hop zero, core in reset  Response with status in reset, hop zero,
                                      address kept, data zero
Response                              Same word, hop plus one, held at 63
Empty slot                            Empty slot, or a waiting response
====================================  =========================================

The node is busy from the slot in which it opens a request until its
response has left, and also while the core still holds a command that was
opened before a ring reset (section 5.2). A response to an opened request
leaves in the first empty slot after the core has completed it. The response
has the kind that answers the request, hop zero, the request's address, and
for a read the register value. A write response carries data zero.

If the core enters reset while a request is open, that request is answered
with status in reset, also when the core's completion reaches the node in
the same ring cycle. A request that arrives while the core is in reset is
answered in reset, whether the node is busy or not. In func mode, a ring
master that keeps one request outstanding on the whole ring never sees busy,
except after a ring reset that caught a command (section 6.2). With core_clk
at 10 ns, as in capture, a request that reaches the node at the first or
second ring_clk edge after its previous response was sampled can be
answered busy.

3.3 Completion
--------------

A read or write of a register completes at C3 (section 4). A write of CMD
completes at the core edge at which its table command acts (section 5.2), or
two core edges later for a read of a bank row or record. The command waits
as long as descriptors fill every slot. The node latches the completion at the
third ring_clk edge after it and sends the response in the first empty slot
after that edge. On an empty ring the next node therefore samples the
response at the fifth ring_clk edge after the completion, which for a
register access in func mode is the fifth edge after R. When the completion
falls within a flop's setup time before a ring_clk edge, each of these edges
can come one later. A write to an address that is not in section 4 completes
with status bad address and changes nothing, and a read returns bad address
with data zero.


4 Registers
===========

Addresses are 16-bit word addresses. Every register is 32 bits wide, bits
not listed read as zero, and a core reset gives the reset values below.

=======  ==================  ====  ======  ===================================
Address  Name                Type  Reset   Meaning
=======  ==================  ====  ======  ===================================
0x0000   CMD_DATA0           RW    0       Command data bits 31:0
0x0001   CMD_DATA1           RW    0       Command data bits 63:32
0x0002   CMD_DATA2           RW    0       Command data bits 95:64
0x0003   CMD_DATA3           RW    0       Command data bits 127:96
0x0004   CMD                 RW    0       Table command, section 5.1
0x0005   CMD_STATUS          RO    0       Error status of the last read
                                           command, section 5.3
0x0008   DEFAULT_SUBIF       RW    0       Bits 9:0, subinterface of a miss
0x0010   BANK_CORRECTED      WC    0       Lookups with a corrected bank way
0x0011   BANK_UNCORRECTABLE  WC    0       Lookups with an uncorrectable bank
                                           way (res_error bit 0)
0x0012   ATTR_CORRECTED      WC    0       Lookups with a corrected record
0x0013   ATTR_UNCORRECTABLE  WC    0       Lookups with an uncorrectable
                                           record (res_error bit 1)
=======  ==================  ====  ======  ===================================

The four counters count results with res_valid high. Each counter is 32 bits
and holds at its largest value. Type WC means that a write of any value sets
the counter to zero, and a read leaves it unchanged. When a write and a
count fall in the same core cycle, the counter ends at zero. A single error
in a check bit counts as corrected. A lookup with a corrected way beside an
uncorrectable way (section 2.7) counts in both BANK_CORRECTED and
BANK_UNCORRECTABLE.

A result is counted at the core edge that puts it on the outputs, one edge
before the forwarding block samples it. A clear opened at C3 (defined
below) therefore leaves no count of a result sampled at C4 or earlier and
keeps the count of every result sampled at C5 or later. A read opened at C3
returns the counts of the results sampled at C3 or earlier.

A write to CMD_STATUS completes with status done and changes nothing.

A write to DEFAULT_SUBIF is taken in the core cycle in which its request is
opened, and applies to every lookup whose merge stage (cycle 6 after the
descriptor is taken) falls in a later cycle.

At the ports this gives the rule below, with each edge counted as it
reaches the registers, that is, later than at the clock pin by the clock
tree's insertion delay (integration notes, section 2). Let R be the rising
edge of ring_clk at which the node takes the request word from ring_in, and
C1, C2 and so on the rising edges of core_clk that follow R, an edge at the
same instant as R not counted. The request level passes a two-flop
synchronizer, and the core, holding no other command, opens the request in
the cycle that ends at C3. Every result sampled at C8 or earlier therefore
carries the old value, and every result sampled at C9 or later the new one
(merge stage ending at C4 or later). When R falls within a flop's setup time
before C1, the synchronizer can take the request one edge later, and the
result sampled at C9 may then carry either value.


5 Table commands
================

5.1 Command register
--------------------

Writing CMD starts a table command on the data in CMD_DATA0 to CMD_DATA3.
The write is answered when the command has acted, so no other request is
taken meanwhile.

======  =======  ============================================================
Bits    Field    Meaning
======  =======  ============================================================
1:0     target   0 bank row, 1 attribute record, 2 overflow entry, 3 profile
2       read     0 write, 1 read
3       raw      Check bits taken from and returned to the data registers
6:4     bank     Profile number of a bank row
25:16   index    Bank row 0 to 255, record 0 to 1023, entry 0 to 15,
                 profile 0 to PROFILES-1
======  =======  ============================================================

The bank field is used by bank row commands alone, so a record, overflow or
profile command ignores it and is not refused for a bank of PROFILES or
more. The raw bit acts on bank rows and records alone.

A bank row command with a bank of PROFILES or more or a row above 255, an
overflow command with an entry above 15, or a profile command with a
profile of PROFILES or more, completes with status bad address and acts on
nothing. It is answered at once, at C4, without waiting for an idle slot.
CMD reads back as written, and CMD_STATUS and CMD_DATA0 to CMD_DATA3 keep
their values, also for a read command.

5.2 Slots
---------

A command acts in an idle descriptor slot, that is a slot with no descriptor
in it, at the stage that reads its target. Bank rows, overflow entries and
profiles are read and written at the hash stage (cycle 2 after the slot
enters), attribute records at the fetch stage (cycle 7). With CMD written
at C3 (section 4), a command acts in the first idle slot whose stage ends at
C6 or later. That is the first slot at C4 or later with desc_valid low for a
bank row, overflow entry or profile command, and the first at the fourth
edge before C3 or later for an attribute record command. While
descriptors arrive in every cycle the command waits, without limit. Every
lookup sees the whole of a table entry or profile either before or after the
command, never a mixture, as the table below shows.

===========================================  =================================
Requests that meet                           Outcome
===========================================  =================================
Bank row write and a lookup of that row      A lookup taken before the slot
                                             reads the old row, one taken after
                                             it reads the new row
Attribute write and a lookup of that record  Same rule, at the fetch stage
Profile or overflow write and lookups in     Same rule: each lookup uses the
flight                                       whole old or whole new entry
DEFAULT_SUBIF write and lookups in flight    Section 4
Two ring requests to the node                The second is answered busy
Counter clear and a count in one cycle       Counter ends at zero
Ring reset with a command waiting            The command acts unchanged, its
                                             response is dropped, and the node
                                             answers busy until it has acted
Core reset with a command waiting            The command is dropped, the open
                                             request is answered in reset
===========================================  =================================

5.3 Data layout
---------------

For a bank row, CMD_DATA1:CMD_DATA0 hold way 0 and CMD_DATA3:CMD_DATA2 way
1, each in the entry layout of section 2.4. For an attribute record,
CMD_DATA1:CMD_DATA0 hold the 64-bit record. For an overflow entry,
CMD_DATA3:CMD_DATA0 hold the 128 bits of section 2.5. For a profile,
CMD_DATA1:CMD_DATA0 hold the 57 bits of section 2.2.

A write with raw clear generates the check bits of each bank way or record
and ignores those given. A write with raw set stores the check bits as
given, which is how errors are injected. Bit 63 of a record is always
written as zero.

A read places the result in CMD_DATA0 to CMD_DATA3 (unused words read as
zero) and sets CMD_STATUS. With raw clear, each bank way or record is
returned with its data bits corrected and its check bits as stored, so that
a read, an edit of one way and a write with raw clear never turn a
correctable error into a wrong entry. An uncorrectable way is returned as
stored, and a write with raw clear would seal its damage under new check
bits, so that the way could then hit without an error. Software must
therefore rewrite such a way from its own copy of the rule, or write it
back with raw set. With raw set, the stored bits are returned. CMD_STATUS is set by every read of a bank row or record as below,
and cleared by any other read command.

====  ======================================================
Bit   Meaning
====  ======================================================
0     Way 0, or the record, uncorrectable
1     Way 1 uncorrectable
2     Way 0, or the record, had a single error
3     Way 1 had a single error
====  ======================================================

An uncorrectable way is returned as stored.


6 Resets
========

6.1 Core reset alone
--------------------

A core reset clears the lookup pipeline, DEFAULT_SUBIF, CMD, CMD_STATUS, the
command data registers and the four counters, and sets every field of every
profile and every overflow entry to zero. The macros keep their contents.
Results in flight are lost, res_valid stays low, and descriptors are not
taken. The ring node keeps forwarding words and answers every request for
the core, an already open one included, with status in reset.

6.2 Ring reset alone
--------------------

A ring reset clears the ring node and holds ring_out_valid low. Ring words
are not taken. The core keeps looking up without a gap. A command already
handed to the core acts unchanged and its response is dropped. Until it has
acted, the node answers every request busy. The node opens a request again
that reaches it at the third ring_clk edge after the core edge that follows
the command's completion (section 3.3), or later, and never before the
fifth ring_clk edge after ring_rst_n rises.

6.3 Timing of each reset
------------------------

Each reset is asserted asynchronously and released synchronously. The
internal reset of each domain is asserted two edges of its clock after the
reset pin falls, and released four edges after the pin rises, counting the
first edge that sees the pin high. The table below gives the cycles at
which each port works again.

==========  ===========================================================
Reset pin   Port behaviour after the pin rises
==========  ===========================================================
core_rst_n  The first descriptor taken is the one at the fifth rising
            edge of core_clk
ring_rst_n  The first ring word taken is the one at the fifth rising edge
            of ring_clk
==========  ===========================================================

At the outputs, the results sampled at the first three rising edges of
core_clk after core_rst_n falls are given as usual, and res_valid is low from
the fourth edge on. The edges are counted as they reach the registers, as in
section 4. When the pin falls within a flop's setup time before the first
edge, the reset can be seen one edge later, and a result may then also
appear at the fourth edge, never at the fifth. With test_mode high, a result
may appear only at the first edge.

On the ring, the words that the node samples at the first two rising edges
of ring_clk after ring_rst_n falls are handled as usual, and the next node
sees ring_out_valid low from the fourth edge on. A request for the node
sampled at either edge is opened with the core and acts, and its response is
dropped (section 6.2). This holds in func mode, where the core_clk period is
under half the ring_clk period.

After core_rst_n rises, the node opens a request that reaches it at the
third rising edge of ring_clk after the fifth rising edge of core_clk, or
later, and answers an earlier one in reset. When that core_clk edge falls
within a flop's setup time before a ring_clk edge, the request may have to
reach the node one edge later.

The minimum assertion of each reset is four ring_clk cycles (40 ns). This
covers the two stages of each synchronizer, the two retiming stages after
it, the ring node's register of the ring reset state, and the two-stage
transfer of each reset state into the other clock domain, so that the other
side sees every reset.

Both resets together, from any start state, leave the block as after each
reset alone.

6.4 Test mode
-------------

With test_mode high, each internal reset follows its pin directly, so that
scan can control it. scan_en opens every clock gate.


7 Four-profile derivative
=========================

The derivative ``segrel_lir_p4`` is this block with PROFILES = 4, which its
design file sets. Every section above applies to it with that value, and
the table lists what differs from the released block.

=============================  ===========================  ===========================
Item                           segrel_lir                   segrel_lir_p4
=============================  ===========================  ===========================
PROFILES                       6                            4
Numbers answered bad address   Bank or profile 6 or more    Bank or profile 4 or more
Memory of each bank            One 256x128 macro            Two 256x64 macros, one
                                                            for each way
Macros                         10                           12, all 256x64
Outline                        360.504 x 89.910 um          316.44 x 79.11 um
Pin positions                  Integration notes,           Integration notes,
                               section 1.1                  section 8.2
Registers                      5,225                        4,455
=============================  ===========================  ===========================

A table command that names profile or bank 4 or 5 acts in the released
block. In the derivative it completes with status bad address and acts on
nothing, by the rule of section 5.1 for a bank or profile number of
PROFILES or more. The home field of an overflow entry (section 2.5) keeps
its three bits and its place in the order of section 2.7, so a home of 4
or 5 orders as written.

Each bank keeps its 256 rows of 128 bits, with way 0 in bits 63:0 and way
1 in bits 127:64 (section 2.4), and is read and written in the same cycles
as in the released block. Nothing seen at the ports depends on the two
macros behind it.

The ports, their names, widths, pin sides and order, the latency of 11
cycles, the rate, the clocks, modes and resets, the register map and the
scan interface are unchanged. Only the pin positions move with the
smaller outline. The specification (section 10) gives the derivative's
floorplan and size.
