Interface
=========

Aljanah-LDPC is seen from outside as the top level ``ldpc_top``. It takes
codewords that failed hard decoding on the input link, decodes each one in one
of eight engines and returns the corrected, descrambled sector on the output
link. Software sets up the canceller tables and reads status over the register
port. This document is written so that the block can be verified from it alone.

Every time and length below is in cycles of the clock named. The core clock
``clk`` (``core_clk`` in the constraints) is rated at 1.0625 GHz and the
register clock ``reg_clk`` at 200 MHz. Either clock may run at any frequency up
to its rated one, with no relation to the other.

Ports of ``ldpc_top``
---------------------

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - clock
     - meaning
   * - ``clk``
     - in
     - 1
     -
     - core clock
   * - ``rst_n``
     - in
     - 1
     - async
     - core reset, active low
   * - ``reg_clk``
     - in
     - 1
     -
     - register-port clock
   * - ``reg_rst_n``
     - in
     - 1
     - async
     - register-port reset, active low
   * - ``in_data``
     - in
     - 128
     - ``clk``
     - input link word
   * - ``in_first``
     - in
     - 1
     - ``clk``
     - marks the header word of a codeword
   * - ``in_valid``
     - in
     - 1
     - ``clk``
     - input word valid
   * - ``in_ready``
     - out
     - 1
     - ``clk``
     - input word taken when ``in_valid`` and ``in_ready`` are both high
   * - ``out_data``
     - out
     - 128
     - ``clk``
     - output link word
   * - ``out_first``
     - out
     - 1
     - ``clk``
     - marks the first data word of a result
   * - ``out_valid``
     - out
     - 1
     - ``clk``
     - output word valid
   * - ``out_ready``
     - in
     - 1
     - ``clk``
     - output word taken when ``out_valid`` and ``out_ready`` are both high
   * - ``reg_req``
     - in
     - 1
     - ``reg_clk``
     - register request
   * - ``reg_ack``
     - out
     - 1
     - ``reg_clk``
     - register acknowledge
   * - ``reg_write``
     - in
     - 1
     - ``reg_clk``
     - 1 for a write, 0 for a read
   * - ``reg_addr``
     - in
     - 12
     - ``reg_clk``
     - word address
   * - ``reg_wdata``
     - in
     - 32
     - ``reg_clk``
     - write data
   * - ``reg_rdata``
     - out
     - 32
     - ``reg_clk``
     - read data, valid while ``reg_ack`` is high after a read
   * - ``scan_en``
     - in
     - 1
     - ``clk``
     - scan shift enable
   * - ``test_mode``
     - in
     - 1
     - static
     - test mode (reset synchronizers bypassed)
   * - ``scan_in``
     - in
     - 276
     - ``clk``
     - scan chain inputs (chains 0 to 255 are in the engines, 32 each)
   * - ``scan_out``
     - out
     - 276
     - ``clk``
     - scan chain outputs
   * - ``mbist_en``
     - in
     - 1
     - static
     - memory BIST mode
   * - ``mbist_done``
     - out
     - 1
     - ``clk``
     - BIST finished in every engine
   * - ``mbist_fail``
     - out
     - 1
     - ``clk``
     - BIST found a fault in some engine

Chains ``32*e`` to ``32*e+31`` of ``scan_in`` and ``scan_out`` belong to engine
``e``, and chains 256 to 275 to the top's own logic. In the functional mode
``scan_en``, ``test_mode`` and ``mbist_en`` are held at 0.

Input link
----------

A codeword is 289 words: one header word with ``in_first`` = 1 followed by 288
sample words with ``in_first`` = 0. The link follows the usual valid/ready
rules: a word is taken in a cycle in which ``in_valid`` and ``in_ready`` are
both high, and a source must hold a word stable until it is taken.

.. list-table:: Header word
   :header-rows: 1

   * - bits
     - field
     - meaning
   * - 15:0
     - ``tag``
     - returned unchanged with the result
   * - 73:16
     - ``seed``
     - descrambler seed, bit ``16+n`` is keystream bit ``q[n]``
   * - 75:74
     - ``pass_limit``
     - largest number of outer passes, 1 to 3; 0 means 3
   * - 127:76
     -
     - ignored

Sample word ``w`` (0 to 287) of a codeword holds the 32 cells of circulant
column ``c = w / 4`` with residue ``r = w % 4``, that is the cells
``128*c + r + 4*k`` for ``k`` = 0 to 31. Cell ``k`` of the word is in bits
``4*k+3`` to ``4*k``:

.. list-table:: Cell field of a sample word
   :header-rows: 1

   * - bits
     - field
     - meaning
   * - ``4*k+2 : 4*k``
     - ``sample``
     - 3-bit soft read level, 7 is the most confident 0 and 0 the most
       confident 1
   * - ``4*k+3``
     - ``wl_bit``
     - hard bit of the same cell on the adjacent word line

For example the first sample word holds cells 0, 4, 8 and so on up to 124, and
the fifth one holds cells 128, 132 and so on.

Framing rules:

* After a core reset the top discards every input word up to the first one
  with ``in_first`` = 1. Discarded words are counted in ``FRAMING_ERRORS``,
  except those that arrive before the first header after reset, which are
  discarded silently.
* Between codewords a word with ``in_first`` = 0 is discarded and counted in
  ``FRAMING_ERRORS``.
* Inside a codeword ``in_first`` is not looked at. A word with ``in_first`` = 1
  where a sample word is expected is taken as a sample word and counted in
  ``FRAMING_ERRORS``. A source that stops in the middle of a codeword must
  reset the core to start again.
* Between codewords a word, a discarded one too, is taken only while a header
  could be dispatched at once (``loaded`` is 1, no ``TABLE`` write is pending
  and an engine is free). ``in_ready`` can therefore stay low for a long time
  between codewords.

Output link
-----------

A result is 65 words: 64 data words, the first of them with ``out_first`` =
1, followed by one status word. Data word ``m`` (0 to 63) holds the decoded and
descrambled bits ``128*m`` to ``128*m+127`` of the sector, bit ``i`` of the
word being sector bit ``128*m+i``. The sector's bytes are taken from this bit
stream least significant bit first, so byte ``n`` is bits ``8*n+7`` to ``8*n``.

.. list-table:: Status word
   :header-rows: 1

   * - bits
     - field
     - meaning
   * - 15:0
     - ``tag``
     - the header's tag
   * - 16
     - ``decoded``
     - the decoder stopped on a satisfied syndrome
   * - 17
     - ``crc_ok``
     - the sector's CRC-32 matches
   * - 19:18
     - ``passes``
     - outer passes run, 1 to 3
   * - 23:20
     - ``iterations``
     - decoding iterations run over all passes, 1 to 12
   * - 26:24
     - ``engine``
     - number of the engine that decoded the codeword
   * - 127:27
     -
     - 0

Results leave in the order in which the engines finish them, which need not be
the input order. The tag tells them apart. When two engines finish together
the lower-numbered one is sent first, and a result is never interleaved with
another. A result waits in its engine while ``out_ready`` is low. The engine is
free again once the result's status word has entered the output stage (the
register that drives ``out_``), so a new header can be taken while that status
word still waits at ``out_``. After a core reset in the middle of a result the
receiver must drop the incomplete result: the next word with ``out_first`` = 1
starts a new one.

The link follows the valid/ready rules of the input link, and ``out_valid``,
``out_first`` and ``out_data`` hold until the word is taken.

Register port
-------------

The port uses a four-phase handshake on ``reg_clk``. The host sets
``reg_write``, ``reg_addr`` and ``reg_wdata`` and raises ``reg_req``. The three
may change in the ``reg_clk`` cycle in which ``reg_req`` rises, and the host
must hold them stable until ``reg_ack`` rises. The block raises ``reg_ack`` once
the access has been carried out in the core, with ``reg_rdata`` valid for a
read. The host then lowers ``reg_req`` and the block lowers ``reg_ack``. A new
request may start once ``reg_ack`` is low.

With both clocks at their rated frequencies an access normally takes 4 to 8
``reg_clk`` cycles, counted from the ``reg_clk`` edge that samples ``reg_req``
high to the first edge that samples ``reg_ack`` high. Reads and writes take 4
cycles, and reads of 0x100 to 0x13F (``ACTIVITY``, the unused slots too) 6 or 7
depending on the phase of the two clocks.
A table write outside BIST mode can take longer, because it waits until every
engine is idle (see Table loading).

``reg_ack`` is low, and no request is taken, while either reset is asserted
and until both domains have left reset (see Resets).

Register map
~~~~~~~~~~~~

Addresses are word addresses. Reads of addresses not listed return 0 and writes
to them are ignored. Bits not listed in a register read 0.

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - meaning
   * - 0x000
     - ``ID``
     - read
     - 0x4C445043
   * - 0x001
     - ``CONTROL``
     - write
     - bit 0 ``commit``: writing 1 marks the canceller table as loaded; reads
       return 0
   * - 0x002
     - ``STATUS``
     - read
     - bits 7:0 ``busy`` (engine ``e`` is not idle, and 0 in BIST mode, in
       which no codeword is loaded, decoded or sent), bit 8 ``loaded``, bit 9
       ``mbist_done``, bit 10 ``mbist_fail``
   * - 0x003
     - ``DECODED``
     - read
     - results sent with ``decoded`` = 1
   * - 0x004
     - ``FAILED``
     - read
     - results sent with ``decoded`` = 0
   * - 0x005
     - ``CRC_ERRORS``
     - read
     - results sent with ``crc_ok`` = 0
   * - 0x006
     - ``FRAMING_ERRORS``
     - read
     - input words discarded or misplaced (see Input link)
   * - 0x007
     - ``ACTIVITY_CONTROL``
     - read, write
     - bit 0 ``run``: activity counters count while 1; bit 1 ``clear``: writing
       1 clears every activity counter (reads 0)
   * - 0x100 + 8*e + k
     - ``ACTIVITY``
     - read
     - activity counter ``k`` of engine ``e`` (``e`` = 0 to 7, ``k`` = 0 to 6),
       24 bits: ``k`` = 0 counts cycles, 1 and 2 cycles with an access to
       posterior bank P0 and P1, 3 to 6 cycles with an access to check-node
       macro CN0 to CN3
   * - 0x400 to 0x43F
     - ``TABLE``
     - write
     - canceller table word ``addr - 0x400`` (bits 27:0), written to all
       eight engines; reads return 0

The four result counters are 32 bits wide, wrap around, count at the moment
a result's status word or a discarded word is taken, and are cleared by the
core reset. The activity counters measure how busy each engine's memories are
(the power virus uses them). They wrap at 2^24, are cleared by the core reset
and by ``clear``, and count only while ``run`` is 1. The core reset also clears
``run``, and the register reset leaves it unchanged.

Table loading
~~~~~~~~~~~~~

The ``loaded`` bit gates dispatch. It is cleared by the core reset, and so
after memory BIST, and by every ``TABLE`` write. It is set only by a write of
1 to ``CONTROL.commit``. The top sends a codeword to an engine only while
``loaded`` is 1, so software loads all 64 table words and then commits, and a
codeword waiting at ``in_`` is never decoded with a partly written table.

A ``TABLE`` write is carried out only when every engine is idle (no codeword
being loaded, decoded or sent). From the moment the core sees the request
until the write is done, no new codeword is dispatched. Because the write
also clears ``loaded``, dispatch then stays stopped until the next commit. A
codeword already in an engine is finished with the table it started with.

A core reset leaves the table undefined, because a ``TABLE`` write under way at
the reset need not reach every engine. Software therefore loads all 64 words
again before the next commit, and a commit alone is not safe.

In BIST mode every engine counts as idle. A ``TABLE`` write is then
acknowledged in the normal 4 to 8 ``reg_clk`` cycles and clears ``loaded``
like any other, but it does not reach the table, because the memories belong
to the BIST until the core reset that ends BIST mode. The table is loaded
after that reset in any case.

Table layout
~~~~~~~~~~~~

The table holds eight regions. Circulant column ``c`` belongs to region
``c / 9``. Region ``g`` uses words ``8*g`` to ``8*g+4``:

.. list-table::
   :header-rows: 1

   * - word
     - bits
     - field
   * - ``8*g``
     - 4:0, 9:5, 14:10
     - coefficients ``a`` (left bit-line neighbour), ``b`` (right bit-line
       neighbour) and ``d`` (word-line bit), each signed, -16 to 15
   * - ``8*g+1+u``, ``u`` = 0 to 3
     - ``6*i+5 : 6*i``, ``i`` = 0 to 3
     - LLR map entry ``4*u+i``, signed 6 bits; -32 is read as -31

Bits not listed, and words ``8*g+5`` to ``8*g+7``, are stored but not used.
How the canceller uses them is given in the specification.

Resets
------

``rst_n`` resets the core domain: the input and output links, the dispatcher,
the collector, every engine (its contents are lost, a codeword in flight is
dropped), the counters and the ``loaded`` bit. ``reg_rst_n`` resets the
register-port domain. Both are asserted asynchronously and released through a
two-flop synchronizer in their own domain.

The register crossing is reset as one unit. Each reset is also synchronized
into the other domain, and the crossing's toggles and synchronizers are held
in reset until both domains are out of reset. While either reset is asserted
and until that holds, ``reg_ack`` stays low and no request is taken. So:

* a core reset alone during a register access ends it without effect in the
  core if the core had not yet carried it out. The host sees ``reg_ack`` stay
  low, and should lower ``reg_req`` and try again after the reset;
* a register-port reset alone ends the access on the register side. A write
  that the core has already taken is completed in the core as requested, with
  the address and data that were taken, and never with cleared or partly
  cleared values, because the holding registers of address, data and
  direction have no reset and change only when a request is taken;
* a request whose ``reg_req`` is still high when both resets have ended is
  taken as a new request and carried out once, whether or not the core carried
  it out before the reset;
* no access is ever carried out that the host did not request, and a request
  that the host makes after both resets have ended is carried out exactly once.

.. list-table:: Minimum reset length
   :header-rows: 1

   * - reset
     - minimum asserted time
     - what it must clear
   * - ``rst_n``
     - 16 ``clk`` cycles and 4 ``reg_clk`` cycles, whichever is longer
     - core synchronizer, reset distribution into the engines, and the
       register side's synchronizer of the core reset
   * - ``reg_rst_n``
     - 4 ``reg_clk`` cycles and 16 ``clk`` cycles, whichever is longer
     - register synchronizer and the core side's synchronizer of the register
       reset

While ``rst_n`` is asserted ``in_ready``, ``out_valid``, ``mbist_done`` and
``mbist_fail`` are 0. After a core reset no input word is taken until the
commit sets ``loaded``. For example, after a reset of both domains a word with
``in_first`` = 0 offered from the first cycle sees ``in_ready`` low until the
commit, and is then taken and discarded silently. A register request is taken
once both domains have left reset (see above).

Memory BIST
-----------

``mbist_en`` may change only while ``rst_n`` is asserted. With ``mbist_en`` = 1
every engine runs a March C- test on its 11 memories after the core reset ends.
``in_ready`` stays low in this mode. ``mbist_done`` rises when every engine has
finished, 2,575 ``clk`` cycles after ``rst_n`` is released, and ``mbist_fail``
is 1 at that point if any memory read back a wrong value. Both stay until the
next reset. BIST leaves the memories' contents undefined. To return to
decoding, assert ``rst_n``, lower ``mbist_en``, release ``rst_n`` and load and
commit the table again. Register accesses work in BIST mode, so ``STATUS``
shows the result too. Every engine counts as idle in this mode, and a
``TABLE`` write does not reach the table (see Table loading).

Requests that meet
------------------

.. list-table::
   :header-rows: 1

   * - case
     - outcome
   * - table write while engines decode
     - the write waits until every engine is idle, no codeword is dispatched
       meanwhile, and it clears ``loaded``
   * - table write in BIST mode
     - acknowledged in the normal 4 to 8 ``reg_clk`` cycles, clears ``loaded``
       and does not reach the table
   * - codeword waiting while ``loaded`` is 0
     - it waits at ``in_`` until commit
   * - two engines finish together
     - the lower-numbered engine's result goes first, each result whole
   * - ``out_ready`` low while engines finish
     - results wait in their engines, in which no new codeword starts
   * - register access during either reset
     - not acknowledged and not carried out unless the core took it before the
       reset (see Resets)
   * - ``mbist_en`` changed outside reset
     - not allowed; the outcome is undefined
   * - read and write on one register address
     - accesses are carried out one at a time in request order
