Gateway engine interface
========================

The gateway engine takes container frames from the bus-controller cluster on a
128-bit stream, checks the end-to-end (E2E) protection of every PDU in them, and
forwards the passed PDUs, or one field of each, to the Ethernet switch port as
frames of records. Every failed check and every timeout is reported to the safety
island as a 16-bit event. Software sets the engine up through APB registers.

This page gives what is seen at the ports and registers. A testbench or a
reference model can be written from it alone.

Ports
-----

.. list-table::
   :header-rows: 1
   :widths: 22 6 10 62

   * - port
     - dir
     - clock
     - function
   * - ``clk_core``
     - in
     -
     - core clock, 83.3 MHz (12.0 ns)
   * - ``pclk``
     - in
     -
     - APB clock, 50 MHz, asynchronous to ``clk_core``
   * - ``scan_clk``
     - in
     -
     - scan shift clock, 25 MHz; unused in functional mode
   * - ``rst_n``
     - in
     - async
     - reset of the ``clk_core``, ``clk_half`` and ``clk_qtr`` domains, active low
   * - ``div_sync``
     - in
     - clk_core
     - divider phase pulse, one ``clk_core`` cycle high
   * - ``test_mode``, ``scan_en``
     - in
     - static
     - 0 in functional mode; both 1 for scan shift
   * - ``scan_in[7:0]``, ``scan_out[7:0]``
     - in, out
     - scan_clk
     - eight scan chains, in shift mode only
   * - ``ingress_valid``
     - in
     - clk_core
     - a word is offered
   * - ``ingress_ready``
     - out
     - clk_core
     - the word is taken at this edge; driven by a register
   * - ``ingress_data[127:0]``
     - in
     - clk_core
     - container bytes, byte 0 in bits 7:0
   * - ``ingress_byte_en[15:0]``
     - in
     - clk_core
     - valid bytes of the word
   * - ``ingress_last``
     - in
     - clk_core
     - last word of a container
   * - ``eth_valid``, ``eth_ready``
     - out, in
     - clk_half
     - Ethernet handshake
   * - ``eth_data[31:0]``
     - out
     - clk_half
     - frame bytes, byte 0 in bits 7:0
   * - ``eth_byte_en[3:0]``
     - out
     - clk_half
     - valid bytes of the word
   * - ``eth_last``
     - out
     - clk_half
     - last word of a frame
   * - ``event_valid``, ``event_ready``
     - out, in
     - clk_qtr
     - event handshake
   * - ``event_data[15:0]``
     - out
     - clk_qtr
     - event word
   * - ``apb_*``
     - both
     - pclk
     - APB3 slave with ``apb_presetn``, 12-bit byte address, 32-bit data

``clk_half`` and ``clk_qtr`` are made inside the block from ``clk_core`` by
division by 2 and 4. Their rising edges fall on rising edges of ``clk_core``, so a
testbench sees the Ethernet and event ports change only after those edges. A
transfer on any valid/ready port happens at a rising edge of its clock where
valid and ready are both high. Once valid is high, it and the data stay unchanged
until the transfer.

Containers and PDUs
-------------------

A container is a run of ingress words that ends with ``ingress_last``. Its bytes,
in order, are the PDUs of one bus-controller frame, packed back to back. Every
word but the last has all 16 byte enables set. The last word has a nonzero
prefix of byte enables (bytes 0 to n-1).

Each PDU is a 4-byte header followed by 0 to 64 payload bytes. The header is a
32-bit word whose byte 0 is bits 7:0:

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - 9:0
     - handle, assigned by the cluster's acceptance filters
   * - 14:10
     - channel (0 to 15 CAN-XL, 16 to 19 FlexRay)
   * - 24:15
     - identifier
   * - 31:25
     - payload length in bytes

A PDU may start at any byte of a word and may span words, but never two
containers. A container ends exactly at the end of its last PDU.

A container is malformed in the cases below. The PDU being parsed and the rest of
the container, up to and including the word with ``ingress_last``, are dropped.
PDUs that ended before the fault are checked as usual. One ``MALFORMED`` event is
raised and ``CONTAINERS_MALFORMED`` counts one.

.. list-table::
   :header-rows: 1

   * - reason
     - case
   * - 0
     - a header gives a length above 64
   * - 1
     - the container ends inside a header or a payload
   * - 2
     - a word other than the last lacks a byte enable, or the last word's enables
       are not a nonzero prefix

A word with wrong byte enables is faulty from its first byte, and the reason is
that of the first fault in byte order. A PDU that ends in such a word before its
first missing byte is therefore dropped too.

After ``rst_n`` is released, the engine discards every word up to and including
the first one with ``ingress_last``, since the cluster may be in the middle of a
container. ``WORDS_DISCARDED`` counts them.

Ingress takes one word per ``clk_core`` cycle while the lanes keep up. A PDU
takes one cycle of parsing for each 16 bytes of payload or part of it (at least
one), so PDUs of up to 12 payload bytes, one per word, flow at one PDU per cycle,
which the two lanes share. A lane reserves its eight record rows per beat and
frees them a cycle after a PDU's last beat, so it holds at most two PDUs of three
or four beats. A lane that gets every PDU then takes about 4 cycles per
three-beat PDU and 4.5 per four-beat PDU.

Lanes and keys
--------------

The handle is the key of a PDU. It selects the lane and the entry:

* lane = XOR of the ten handle bits,
* index = handle bits 9:1.

So every handle has its own entry, and consecutive handles alternate between the
lanes. Each lane has three memories of 512 words, addressed by the index. PDUs
of one lane are checked in the order they arrived. The two lanes work
independently, so their verdicts, events and records may interleave in any
order.

Memory words
~~~~~~~~~~~~

Configuration word:

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - 31
     - valid
   * - 30:16
     - key tag: channel (bits 30:26) and identifier (bits 25:16)
   * - 15:13
     - profile
   * - 12:0
     - timeout in time-base ticks; 0 turns the timeout off

State word:

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - 31
     - valid (a PDU has been accepted since the clear)
   * - 30
     - timed out
   * - 29:22
     - alive counter, the last accepted counter value
   * - 21:8
     - last-seen time
   * - 7:0
     - error count, saturating at 255

Routing word:

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - 31:24
     - data ID, low byte
   * - 23:22
     - forward mode: 0 none, 1 whole payload, 2 one field, 3 none
   * - 21:16
     - field offset
   * - 15:10
     - field length minus one
   * - 9:0
     - destination tag

Profiles
~~~~~~~~

Eight profiles stand in registers (see `Registers`_). Each gives:

.. list-table::
   :header-rows: 1

   * - field
     - meaning
   * - CRC kind
     - 0 none, 1 CRC-8, 2 CRC-16, 3 CRC-32
   * - CRC offset
     - first payload byte of the CRC field (1, 2 or 4 bytes, low byte first)
   * - counter offset
     - payload byte that holds the alive counter
   * - counter is byte
     - 1: the counter is the whole byte; 0: it is bits 3:0 of the byte
   * - counter maximum
     - largest counter value; the counter wraps from it to 0
   * - maximum step
     - largest alive step that passes; 0 turns the counter check off
   * - length
     - payload length that the PDU must have; 0 turns the length check off
   * - data ID high
     - high byte of the data ID

The data ID of a PDU is 16 bits: the high byte from its profile and the low byte
from its routing word. A group of handles that shares a data ID high byte shares
a profile.

CRCs
~~~~

The CRC runs over the data ID (low byte, then high byte) followed by all the
payload bytes, in order, with the bytes of the CRC field taken as zero. The
received CRC is read from the field, low byte first.

.. list-table::
   :header-rows: 1

   * - kind
     - polynomial
     - initial value
     - reflected
     - final XOR
     - check value of "123456789"
   * - CRC-8 (SAE J1850)
     - 0x1D
     - 0xFF
     - no
     - 0xFF
     - 0x4B
   * - CRC-16 (CCITT)
     - 0x1021
     - 0xFFFF
     - no
     - 0x0000
     - 0x29B1
   * - CRC-32 (E2E profile 4)
     - 0xF4ACFB13
     - 0xFFFFFFFF
     - in and out
     - 0xFFFFFFFF
     - 0x1697D06A

Checks
~~~~~~

A lane looks up the PDU's three words and its profile, and applies the checks in
this order. The first that fails gives the event kind, and the PDU then fails.

#. The configuration word is not valid: ``UNCONFIGURED``.
#. The key tag differs from the header's channel and identifier: ``MASQUERADE``.
#. The profile's length is not 0 and differs from the header's, or any byte of
   the CRC field (with a CRC kind other than none) or the counter byte (with the
   counter check on) lies beyond the payload: ``LENGTH``.
#. The CRC kind is not none and the computed CRC differs from the received one:
   ``CRC``.
#. The counter check is on and the counter value c exceeds the counter maximum
   m: ``SEQUENCE``, in every state.
#. The counter check is on, the state is valid and not timed out, and the alive
   step s is 0 (``REPEAT``) or above the maximum step (``SEQUENCE``). With a the
   stored alive counter, s = c - a when c >= a, else c + m + 1 - a, taken as a
   signed number. A stored counter above m (left by software or by a profile
   change) can make s negative, and the PDU then passes.

With the counter check on and the state not valid or timed out, any counter value
up to the maximum is accepted, and it starts the sequence.

State updates, made in check order:

.. list-table::
   :header-rows: 1

   * - outcome
     - new state
   * - pass
     - valid 1, timed out 0, alive counter c (0 with the counter check off),
       last seen = time now, error count kept
   * - ``SEQUENCE`` with c not above m
     - alive counter c, last seen = time now, error count + 1, rest kept
   * - any other failure
     - error count + 1, rest kept

Examples, with counter maximum 14 and maximum step 2: counters 13, 14, 0 pass
(steps 1 and 1); 13, 0 passes (step 2, across the wrap); 13, 1 fails with
``SEQUENCE`` (step 3) and 2 then passes; 5, 5 fails with ``REPEAT``. With
maximum step 3, counter 3 after a stored 200 passes.

Timeouts
~~~~~~~~

A 14-bit time base counts one tick every ``TICK_DIVIDER`` core cycles. Each lane
sweeps its entries in turn, index 0 to 511, one whenever its pipeline has a free
slot and at least one in every 64 cycles. ``TICK_DIVIDER`` must be at least 4, so
that a full sweep (at most 32,768 cycles) ends before the time base has moved on
by 8,192 ticks, and no timeout is missed at the wrap. A sweep of an entry whose configuration
is valid with a nonzero timeout T, and whose state is valid and not timed out,
with (time now - last seen) mod 16384 above T, sets timed out and raises a
``TIMEOUT`` event. A later passing PDU of that handle clears it.

Order on one entry
~~~~~~~~~~~~~~~~~~

PDUs, sweeps and APB memory accesses enter a lane's pipeline one at a time and
take effect on an entry in that order. Each sees every state change made by the
ones before it, however close together they come: a handle sent back to back
with counters 1, 2, 3 and step limit 1 passes three times. When several want the
same cycle, the memory clear goes first, then an APB access, then a PDU, then a
sweep, except that a sweep that has waited 64 cycles goes before the PDU. Which
of a PDU and an APB access to the same entry that arrive together goes first is
free.

Events
------

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - 15:12
     - kind
   * - 11
     - lane (lane events); reason bit 1 (``MALFORMED``)
   * - 10
     - 0 (lane events); reason bit 0 (``MALFORMED``)
   * - 9:0
     - handle (lane events); 0 (``MALFORMED``)

.. list-table::
   :header-rows: 1

   * - kind
     - name
   * - 1
     - ``UNCONFIGURED``
   * - 2
     - ``MASQUERADE``
   * - 3
     - ``LENGTH``
   * - 4
     - ``CRC``
   * - 5
     - ``REPEAT``
   * - 6
     - ``SEQUENCE``
   * - 7
     - ``TIMEOUT``
   * - 8
     - ``MALFORMED``

Events of one lane leave in check order, and the parser's ``MALFORMED`` events
in container order. Events of different lanes and of the parser may interleave in
any order. Events are never lost: with the event queue full, both lanes stop
taking PDUs and ``ingress_ready`` falls, so a safety island that holds
``event_ready`` low stops the gateway.

Without contention, the event of a failing PDU is valid at the event port within
16 ``clk_core`` cycles of the edge that took the PDU's last ingress word.

Forwarding
----------

A passed PDU whose routing word gives forward mode 1 or 2 writes one record to
the assembly buffer that is filling. Mode 1 takes the whole payload (a PDU with
no payload writes nothing); mode 2 takes the field at the field offset, with the
field length, cut at the end of the payload (a field that starts at or beyond the
end writes nothing). A record of L bytes
(1 to 64) is a 16-bit header, the L bytes, and a zero byte if L is odd:

.. list-table::
   :header-rows: 1

   * - header bits
     - field
   * - 15:6
     - destination tag
   * - 5:0
     - L - 1

The header's low byte comes first. Records are appended in the order their PDUs
were checked within a lane; records of the two lanes interleave in any order.

There are two buffers of 256 words. A filling buffer closes, only between
records, at the first of:

* an APB flush, if it holds a record,
* the next record would not fit,
* the Ethernet port is idle, or has at most four to six words of its current
  frame not yet sent, and the buffer holds at least ``FORWARD_THRESHOLD`` words,
* ``FRAME_TIMEOUT`` core cycles have passed since its first record was written.

A flush that finds no record in the filling buffer is dropped, also while both
buffers are closed. A partly filled last word counts toward
``FORWARD_THRESHOLD``. The port reads one to three words ahead of the one it
sends, which sets the bound of four to six words; with ``eth_ready`` high the
buffer closes when six are left to send. A buffer keeps the ``FRAME_TIMEOUT``
that was in force when its first record was written, and a later write applies
from the next buffer, so a timer turned on while a buffer holds records does not
close that buffer.

A closed buffer is sent as one frame: its words in order, ``eth_byte_en`` all set
but on the last word, which has 0b0011 if the frame ends in the middle of the
word and 0b1111 otherwise, and ``eth_last`` on the last word. Frames follow each
other without idle cycles while ``eth_ready`` is high. While one buffer is sent,
the other fills. If both are closed, forwarding stops until one is sent, and the
lanes stop taking PDUs once their own record space is full.

After ``rst_n`` is released and the first ``div_sync`` has come, the port sends
one word with ``eth_last`` set, ``eth_byte_en`` 0 and ``eth_data`` 0 before any
frame. It tells the switch to drop a frame that the reset cut.

Registers
---------

Every register is 32 bits wide at a word-aligned byte address. Bits not named
read 0 and ignore writes, and so do writes to read-only registers. An access to
an address not listed completes with ``apb_pslverr``. An access takes several
``pclk`` cycles with ``apb_pready`` low, because every register lives in the
``clk_core`` domain.

.. list-table::
   :header-rows: 1
   :widths: 10 24 10 14 42

   * - address
     - name
     - access
     - reset
     - fields
   * - 0x000
     - ``ID``
     - RO
     - 0x47570100
     - block identifier
   * - 0x004
     - ``CONTROL``
     - WO
     - 0
     - bit 0: write 1 to flush the filling buffer; reads 0
   * - 0x008
     - ``STATUS``
     - RO
     - 0
     - bits 1:0: memory clear of lane 1 and 0 done
   * - 0x00C
     - ``FORWARD_THRESHOLD``
     - RW
     - 16
     - bits 8:0: words, 1 to 256
   * - 0x010
     - ``FRAME_TIMEOUT``
     - RW
     - 1024
     - bits 15:0: core cycles; 0 turns the timer off
   * - 0x014
     - ``TICK_DIVIDER``
     - RW
     - 833
     - bits 15:0: core cycles per time-base tick; 0 stops the time base
   * - 0x018
     - ``TIME_NOW``
     - RO
     - 0
     - bits 13:0: time base
   * - 0x020
     - ``MEMORY_ACCESS``
     - RW
     - 0
     - bits 9:0 handle, bits 13:12 memory (0 configuration, 1 state, 2
       routing), bit 16: 1 write, 0 read. A write starts the access.
   * - 0x024
     - ``MEMORY_WDATA``
     - RW
     - 0
     - word for the next memory write
   * - 0x028
     - ``MEMORY_RDATA``
     - RO
     - 0
     - word of the last memory read
   * - 0x030
     - ``PDUS_RECEIVED``
     - RO
     - 0
     - PDUs that the parser passed to a lane
   * - 0x034
     - ``PDUS_PASSED``
     - RO
     - 0
     - PDUs that passed
   * - 0x038
     - ``PDUS_FAILED``
     - RO
     - 0
     - PDUs that failed
   * - 0x03C
     - ``WORDS_DISCARDED``
     - RO
     - 0
     - ingress words discarded after ``rst_n``
   * - 0x040
     - ``CONTAINERS_MALFORMED``
     - RO
     - 0
     - malformed containers
   * - 0x044
     - ``FRAMES_CLOSED``
     - RO
     - 0
     - buffers closed for sending
   * - 0x080 + 8p
     - ``PROFILE_CHECK`` p
     - RW
     - 0
     - bits 1:0 CRC kind, 7:2 CRC offset, 13:8 counter offset, 14 counter is
       byte, 18:15 maximum step, 26:19 counter maximum
   * - 0x084 + 8p
     - ``PROFILE_DATA`` p
     - RW
     - 0
     - bits 6:0 length, 15:8 data ID high

Counters are 32 bits and wrap. A write to ``MEMORY_ACCESS`` with a memory value
of 3 completes with ``apb_pslverr``, starts nothing and leaves the register
unchanged.

A profile may be written while PDUs of that profile are in flight. Each PDU is
then checked wholly against the old profile or wholly against the new one,
never against a mix of the two. Which one a PDU sees depends on where it is
in its lane when the write lands, so software that needs a clean change stops
the PDUs of that profile first.

Memory accesses
~~~~~~~~~~~~~~~

Software reaches the lane memories through ``MEMORY_ACCESS``. For a write it
first writes the word to ``MEMORY_WDATA``. The APB write to ``MEMORY_ACCESS``
completes only when the lane has carried out the access, so a read's word is in
``MEMORY_RDATA`` when the write completes. The handle selects the lane and the
entry as for PDUs. The access enters the lane's pipeline like a PDU (see `Order
on one entry`_), so a configuration or routing write applies to every PDU taken
after it, and a state write or read is ordered with the PDUs and sweeps of that
entry.

A memory access waits, with ``apb_pready`` low, until the lane's memory clear
has finished, so a write made soon after a reset is never erased by the clear.

Resets and divider phase
------------------------

.. list-table::
   :header-rows: 1

   * - reset
     - minimum length
     - what it does alone
   * - ``rst_n``
     - 4 ``clk_core`` cycles
     - Resets the ``clk_core``, ``clk_half`` and ``clk_qtr`` domains and every
       register. ``ingress_ready``, ``eth_valid`` and ``event_valid`` are low
       while it is low. APB accesses complete with ``apb_pslverr``, and so may
       an access that starts up to 4 ``clk_core`` plus 3 ``pclk`` cycles (108
       ns) after the release, which then has no effect. After release each lane
       clears its three memories (about 520 cycles) with ``ingress_ready`` low,
       and ``ingress_ready`` rises when the clear ends, whether or not
       ``div_sync`` has come. The dividers wait for ``div_sync``.
   * - ``apb_presetn``
     - 4 ``pclk`` cycles
     - Resets the APB port alone, with ``apb_pready`` low. Registers and
       traffic are not touched. An access cut by it may or may not have taken
       effect, and never completes a later access.

Both assert at once, without a clock. While ``rst_n`` is low the dividers run
free in any phase, so the divided domains take their reset. After the release
they stop. A ``div_sync`` pulse must follow every release of ``rst_n``, sampled no
earlier than the eighth ``clk_core`` edge after the release at the pin, and an
earlier pulse may be ignored. The count allows for the 12 ns from the pin to the
reset synchronizers and for their uncertainty of one edge. Until it comes,
``clk_half`` and ``clk_qtr`` stay stopped and their domains stay in reset, so the
Ethernet and event ports stay idle.

A ``div_sync`` pulse sampled by the rising ``clk_core`` edge k sets the
dividers so that from then on ``clk_half`` rises on edges k+1+2i and ``clk_qtr``
on edges k+1+4j. Where a running divider had no pulse on edge k+1, that pulse is
left out, so the first pulse comes on edge k+3 (``clk_half``) or k+5
(``clk_qtr``). A pulse in phase with the running dividers therefore changes
nothing, and no divided clock period is ever shorter than its nominal value. The
first ``div_sync`` after a reset starts both clocks on edge k+1.

Scan
----

With ``test_mode`` and ``scan_en`` at 1, every flip-flop, the dividers included,
shifts on ``scan_clk`` from ``scan_in[i]`` to ``scan_out[i]``. The chain lengths
are given in the integration notes.
