Interface
=========

grunion-stirc has two levels with the same stream interfaces. The top level
``stirc`` takes bursts from the down-converter, spreads them over four lanes
and merges their decisions into one stream to the channel decoder. Each lane
``stirc_lane`` equalizes one burst at a time. All numbers in this page are
exact and are what the testbench checks.

Clocks and resets
-----------------

=============== ========= ========================================================
port            level     function
=============== ========= ========================================================
``clk``         both      core clock, 133 MHz (25 MHz in scan shift and capture)
``rst_n``       both      core reset, active low, asserted asynchronously,
                          released through a two-flop synchronizer on ``clk``
``ring_clk``    top       configuration ring clock, 20 MHz, asynchronous
``ring_rst_n``  top       ring reset, active low, released through a synchronizer
                          on ``ring_clk``
``jtag_tck``    top       TAP clock, 10 MHz, asynchronous
``jtag_trst_n`` top       TAP reset, active low; resets and releases the TAP
                          controller and instruction register directly
=============== ========= ========================================================

Each reset acts on its own domain alone:

=============== ==============================================================
reset           effect
=============== ==============================================================
``rst_n``       Clears the dispatcher, the lanes, the merger, the configuration
                registers (training-code table, its loaded bits and the
                table-valid bit included) and the BIST controller and its
                status. ``smp_ready`` and ``dec_valid`` are low from the first
                cycle of reset. After release ``smp_ready`` stays low until the
                table-valid bit is set again. The ring node keeps forwarding
                frames and answers every access to this node with status
                ``0x81`` while the core is in reset. The TAP keeps running;
                BIST status reads as not done.
``ring_rst_n``  Clears the ring node. ``ring_out_valid`` is low from the first
                cycle of reset, and input bytes are ignored until the release
                has passed the synchronizer: the first byte taken is the one
                at the third ``ring_clk`` edge after ``ring_rst_n`` rises. A
                frame in the node is lost. A read or write is handed to the
                core domain at the ``ring_clk`` edge that takes its byte 2
                (the next edge while a core reset's release is crossing); it
                is then done once in the core, and only its answer is lost.
                The core registers keep their values.
``jtag_trst_n`` Puts the TAP controller in Test-Logic-Reset and loads IDCODE
                into the instruction register. A BIST run already started goes
                on. The core is not affected.
=============== ==============================================================

While ``scan_mode`` is high the ring node is clocked by ``clk`` and both
reset synchronizers are bypassed, so a frame passes the node in six ``clk``
cycles. Accesses to this node are then answered 0x81 with data 0. A write
takes effect if its byte 2 enters at least six ``clk`` cycles after that of
the previous access to this node; a closer one may be lost.

No port accepts a transfer while the logic behind it is in reset: ``smp_ready``
is low during a core reset, ``dec_valid`` is low, the ring node drives no
valid byte during a ring reset, and the TAP holds Test-Logic-Reset during a
TAP reset.

Sample stream
-------------

``smp_valid``, ``smp_ready``, ``smp_data[95:0]`` and ``smp_last`` form a
valid/ready stream on ``clk``. A beat is transferred in a cycle with both
``smp_valid`` and ``smp_ready`` high. A burst is one header beat followed by
156 sample beats, with ``smp_last`` on the last sample beat (the 157th beat).

Header beat:

=========== ==============================================================
bits        content
=========== ==============================================================
``[6:0]``   carrier number, 0 to 127
``[10:8]``  training sequence code; ignored at the top, which inserts the
            carrier's code from the table, and used by the lane
``[31:16]`` burst tag, returned in the decision header
other       ignored
=========== ==============================================================

Sample beat ``k`` (1 to 156) carries symbol period ``k-1`` of both antennas at
two samples a symbol. Each sample is 12-bit two's complement I in its low
half and Q in its high half.

=========== ===================== ========
bits        sample                branch
=========== ===================== ========
``[23:0]``  antenna 0, sample 0   0
``[47:24]`` antenna 0, sample 1   1
``[71:48]`` antenna 1, sample 0   2
``[95:72]`` antenna 1, sample 1   3
=========== ===================== ========

A burst whose ``smp_last`` is not on its 157th beat is dropped whole: it gives
no decisions and adds one to the drop counter. A short burst ends at its early
``smp_last``. A long burst is taken and discarded up to its ``smp_last``.
The drop is counted when the burst's ``smp_last`` beat is taken.
Framing starts again with the next beat, which is a header. After a core
reset the first beat accepted is a header, so a burst cut by the reset is
short and is dropped by the same rule.

The top accepts a header only when the table-valid bit is set, BIST is
neither requested nor running, and a lane can take a burst. It sends the burst
to the lowest-numbered lane that can. A lane can take a new burst once its
stage A has finished the previous one. While a lane can take a burst,
``smp_ready`` does not fall between a burst's last beat and the next header.

Decision stream
---------------

``dec_valid``, ``dec_ready``, ``dec_data[31:0]``, ``dec_first`` and
``dec_last`` form a valid/ready stream on ``clk``. Every burst leaves as 16
words: a header word with ``dec_first`` high, then 15 decision words, with
``dec_last`` on the 16th.

Header word:

=========== ==============================================================
bits        content
=========== ==============================================================
``[6:0]``   carrier number
``[10:8]``  training sequence code used
``[14:12]`` timing offset chosen by the channel estimator, 0 to 6
``[31:16]`` burst tag
other       zero
=========== ==============================================================

The decisions are the 116 coded bits of the burst in burst order: symbols 3 to
59 (first data field), 60 and 87 (stealing flags) and 88 to 144 (second data
field), counting the first sample beat as symbol 0. Decision ``k`` (0 to 115)
is in word ``1 + k/8``, bits ``[4s+3:4s]`` with ``s = k mod 8``. Each 4-bit
decision holds the hard bit in bit 3 (1 for a symbol of -1) and the
reliability, 0 to 7, in bits 2 to 0. The last four slots of word 15 are zero.

The merger serves the lanes round robin, one whole burst at a time: after a
burst of lane ``i`` it takes the next burst from the first of lanes ``i+1``,
``i+2``, ... (modulo 4) that has one. Bursts of one lane leave in the order
that lane received them. After a core reset it starts with lane 0. The order
across lanes is free, and the tag identifies each burst. A core reset can cut
a burst on the decision stream.
The decoder discards an unfinished burst when it sees ``dec_first``.
A word offered with ``dec_ready`` low is held unchanged until it is taken.

Configuration ring
------------------

The ring passes byte-wide frames through a daisy chain of nodes on
``ring_clk``. The node repeats ``ring_in_valid`` and ``ring_in_data`` on
``ring_out_valid`` and ``ring_out_data`` exactly six cycles later, changing only
the bytes of a frame that it serves. A frame is four bytes in consecutive
cycles with ``ring_in_valid`` high. Frames may follow each other with no gap,
and bytes are counted from the first valid cycle after reset or after a cycle
with ``ring_in_valid`` low.

====== ==============================================================
byte   content
====== ==============================================================
0      ``[7:6]`` operation (``01`` read, ``10`` write, ``11`` answer,
       ``00`` none); ``[5:0]`` hop count
1      register address
2      write data, or read data in the answer
3      status, written by the serving node
====== ==============================================================

A read or write frame with a hop count of zero is served by this node. Its
byte 0 leaves as ``0xC0`` (answer), byte 2 as the read data (the write data
for a write) and byte 3 as the status. A read or write frame with a nonzero
hop count leaves with the count one lower. Answers and frames with operation
``00`` pass unchanged.

====== ==============================================================
status meaning
====== ==============================================================
0x01   done
0x81   core in reset, and nothing was read or written; or ``scan_mode`` high
0x82   refused: table-valid set while an entry is not loaded
0x83   no such register, or a write to a read-only register
====== ==============================================================

A read whose status is not 0x01 returns data 0x00. Status 0x81 is also given
when the previous access has not been answered by the core, which only a core
reset can cause.

An access reaches the core registers through a request and acknowledge
handshake. It starts when byte 2 enters the node, and the answer is taken when
byte 2 leaves it. A core reset that begins during an access gives status
``0x81``; a write may then have taken effect.

Registers
---------

Registers are eight bits wide and are cleared by ``rst_n``. Bits that the
table does not name read as zero.

=========== ============ ====== ===================================================
address     name         access content
=========== ============ ====== ===================================================
0x00 - 0x7F TSC          RW     ``[2:0]`` training sequence code of carrier
                                ``address``. A write also sets the entry's loaded
                                bit.
0x80        CONTROL      RW     ``[0]`` table valid. Writing 1 is refused with status
                                0x82 unless every entry has been written since the
                                last core reset. Writing 0 clears it.
0x81        DIAG_LOAD    RW     ``[7:0]`` loading added to the covariance diagonal,
                                reset value 0x10
0x82        DROPS        RW     ``[7:0]`` dropped bursts, saturating at 255; a write
                                clears it
0x83        STATUS       RO     ``[3:0]`` lane idle; ``[4]`` BIST requested or
                                running (from the start, through the drain);
                                ``[5]`` BIST done; ``[6]`` BIST passed
0x84        LOADED       RO     number of TSC entries whose loaded bit is set
0x85        ID           RO     0x5C
=========== ============ ====== ===================================================

A write to a TSC entry or DIAG_LOAD while lanes are busy takes effect for every
burst whose header is accepted after the write's answer; a burst already
accepted keeps the values that it started with. Clearing the table-valid bit
stops ``smp_ready`` at the next burst boundary.

Test access port
----------------

The TAP follows IEEE 1149.1 with a 4-bit instruction register. ``jtag_tdo``
and ``jtag_tdo_en`` change on the falling edge of ``jtag_tck``;
``jtag_tdo_en`` is high in Shift-IR and Shift-DR. Capture-IR loads ``0001``.

=========== =========== ========== ==================================================
instruction code        data bits  function
=========== =========== ========== ==================================================
IDCODE      ``0001``    32         0x15C1C001 (version 1, part 0x5C1C, manufacturer
                                   field zero, to be assigned at chip integration)
BIST_START  ``1000``    1          Update-DR with 1 starts a BIST run
BIST_STATUS ``1001``    18         ``[17]`` done, ``[16]`` passed, ``[15:0]`` fail
                                   flags, lane ``i`` in ``[4i+3:4i]``; all zero
                                   until done
BYPASS      ``1111``    1          bypass; every other code acts as BYPASS
=========== =========== ========== ==================================================

Memory BIST
-----------

BIST runs March C- over all sixteen memories at once through their BIST
ports: (w0) up; (r0, w1) up; (r1, w0) up; (r0, w1) down; (r1, w0) down; (r0)
either way, over addresses 0 to 255, where 0 and 1 are words of all zeros and
all ones. A start request first drains the core: the top stops ``smp_ready``
at the next burst boundary and waits until every lane and the merger are
idle. The memories are then switched to their BIST ports, tested, and switched
back, and the lanes start empty. ``smp_ready`` rises again if the table is
valid. The status holds done, passed and the sixteen sticky fail flags until
the next start or core reset, whether or not ``jtag_tck`` runs during the
run. A start during a run is ignored. On an idle core
with the table valid, a run holds ``smp_ready`` low for exactly 2,581 cycles.
``smp_ready`` stops at the first burst boundary from half a ``jtag_tck`` period
and five ``clk`` cycles after the falling edge of ``jtag_tck`` in Update-DR; a
header taken before then is finished before the run.

Lane ports
----------

The lane has the stream ports of the top (``smp_`` and ``dec_``), where the
header beat's ``[10:8]`` carries the code, and these:

======================== ===== ========================================================================
port                     dir   function
======================== ===== ========================================================================
``cfg_diag_load[7:0]``   in    loading added to the covariance diagonal; sampled with the header beat
``sts_idle``             out   the lane holds no burst in any stage, and its output is empty
``sts_drop``             out   high for one cycle for each dropped burst
``bist_sel``             in    memories on their BIST ports
``bist_men``             in    BIST memory enable
``bist_wen``             in    BIST write
``bist_ren``             in    BIST read
``bist_addr[7:0]``       in    BIST address
``bist_data``            in    BIST background: written, or expected with ``bist_cmp``
``bist_cmp``             in    compare the data of this read with the background
``bist_clear``           in    clear the fail flags
``bist_fail[3:0]``       out   sticky fail flags: antenna 0, antenna 1, prefiltered and survivor memory
``scan_en``              in    scan shift enable
``scan_mode``            in    scan test mode: bypasses the reset synchronizer
``scan_in[11:0]``        in    scan chain inputs
``scan_out[11:0]``       out   scan chain outputs
======================== ===== ========================================================================

The lane's ``rst_n`` is asserted asynchronously and released through the
lane's own two-flop synchronizer, so ``smp_ready`` and ``sts_idle`` rise
together on the third ``clk`` edge after ``rst_n`` rises. With ``scan_mode``
high the synchronizer is bypassed, and both rise on the first edge after the
release, however short the reset.

The ``bist_`` commands reach the memory pins one cycle after the lane pins.
The read data are compared in the collar three cycles after the command
reaches the lane pins, and a mismatch sets the memory's flag. ``bist_sel``
may change only while ``bist_men`` has been low for two cycles and stays low
for two more.
