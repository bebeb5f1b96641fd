Varazze-AWG interface
=====================

This manual gives what is seen at the ports and registers of ``varazze_awg``.
It is complete enough to write a testbench and a reference model from.
Numbers are decimal unless written as hexadecimal (``0x``).
Data words are two's complement unless a field is marked unsigned. The four DAC words are offset binary (Band sample path).

Ports
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Width
     - Clock
     - Function
   * - ``dac_clk``
     - in
     - 1
     - 
     - main clock, 1.000 GHz
   * - ``adc_clk``
     - in
     - 1
     - 
     - loopback ADC word clock, 500 MHz, asynchronous to ``dac_clk``
   * - ``apb_clk``
     - in
     - 1
     - 
     - APB clock, 100 MHz, asynchronous to both
   * - ``scan_clk``
     - in
     - 1
     - 
     - tester clock, 100 MHz, used in shift and capture only
   * - ``apb_rst_n``, ``dac_rst_n``, ``adc_rst_n``
     - in
     - 1 each
     - asynchronous
     - active-low reset of each functional domain
   * - ``apb_psel``, ``apb_penable``, ``apb_pwrite``
     - in
     - 1 each
     - ``apb_clk``
     - APB3 control
   * - ``apb_paddr``
     - in
     - 14
     - ``apb_clk``
     - byte address
   * - ``apb_pwdata``
     - in
     - 32
     - ``apb_clk``
     - write data
   * - ``apb_prdata``
     - out
     - 32
     - ``apb_clk``
     - read data, registered
   * - ``apb_pready``, ``apb_pslverr``
     - out
     - 1 each
     - ``apb_clk``
     - transfer end and error, registered
   * - ``adc_data``
     - in
     - 12
     - ``adc_clk``
     - loopback ADC word, registered at the port
   * - ``dac0_i``, ``dac0_q``
     - out
     - 12 each
     - ``dac_clk``
     - band 0 I and Q DAC words, offset binary, registered
   * - ``dac0_mark``
     - out
     - 1
     - ``dac_clk``
     - band 0 marker, registered
   * - ``dac1_i``, ``dac1_q``, ``dac1_mark``
     - out
     - 12, 12, 1
     - ``dac_clk``
     - band 1, as band 0
   * - ``scan_mode``
     - in
     - 1
     - static
     - 1 in shift and capture
   * - ``scan_en``
     - in
     - 1
     - ``scan_clk``
     - 1 in shift, 0 in capture
   * - ``scan_in``
     - in
     - 16
     - ``scan_clk``
     - scan chain inputs
   * - ``scan_out``
     - out
     - 16
     - ``scan_clk``
     - scan chain outputs (0 in the RTL, driven by the chains after scan insertion)

Clocks, resets and modes
------------------------

The three functional domains are ``dac_clk`` (sequencer, both bands, segment, plan and sequence memories),
``adc_clk`` (estimator and capture memories) and ``apb_clk`` (bridge, staging and APB-domain registers).

Each reset port is asserted asynchronously and released through a reset synchronizer in its domain.
The domain's internal reset then stays asserted for at least three ``apb_clk`` periods after the port is released, so that the other domains always see it.
It ends at the 36th ``dac_clk``, 20th ``adc_clk`` or 7th ``apb_clk`` edge after the port is released (or one edge later if the release meets an edge),
and the bridge and ``STATUS`` see a dac or adc reset end two or three ``apb_clk`` edges after that.
The internal reset is taken through two further plain flip-flops, so both of its edges are synchronous to the domain clock.
The domain clock must run for a reset to act.
While ``scan_mode`` is 1 the internal resets are held inactive.

A reset of one domain alone leaves the other two running.

.. list-table::
   :header-rows: 1

   * - Reset
     - The domain itself
     - What the other domains see
   * - ``apb_rst_n``
     - Bridge, staging registers and APB-domain registers return to their reset values.
       ``apb_pready`` and ``apb_pslverr`` are 0 from the third ``apb_clk`` edge after ``apb_rst_n`` falls until the reset ends.
       A transfer that the bridge took before the reset and that had not ended by then ends after it with ``apb_pslverr`` = 1
       and is not performed again (APB access).
     - An access in flight to the dac or adc domain is dropped. If the receiving domain had already performed it, it stays performed.
       Playback and tracking go on.
   * - ``dac_rst_n``
     - Sequencer stops, every dac-domain register returns to its reset value, every DAC word is mid-scale (0x800) and the markers are 0,
       and the correction in effect and both correction phases are 0. Memory contents are kept.
     - APB accesses to the dac domain end with ``apb_pslverr`` = 1 and no side effect while it is in reset.
       The estimator abandons a correction transfer in flight, and after every dac reset it sends its latest correction again,
       whether or not a transfer was in flight.
   * - ``adc_rst_n``
     - Estimator stops, every adc-domain register returns to its reset value, both capture memories become free,
       the integrators, pilot differences and counters are 0. Capture memory contents are kept.
     - APB accesses to the adc domain end with ``apb_pslverr`` = 1 and no side effect while it is in reset.
       After the reset the estimator sends a correction of 0 for both bands, so the dac domain stops applying the old one.
       After a reset of either domain, the correction that the estimator sends (its latest after a dac reset, 0 after an adc reset)
       is in effect at most 60 ns after both ``dac_rst_n`` and ``adc_rst_n`` are high.

No port accepts a transfer while the logic behind it is in reset.

The DAC and marker outputs take their reset values at the third ``dac_clk`` edge after ``dac_rst_n`` falls and keep them for the whole internal reset.
After the reset the DAC words stay at 0x800 until a played sample or an enabled pilot reaches them, because the sequencer and the pilots are off after reset.

Modes
~~~~~

.. list-table::
   :header-rows: 1

   * - Mode
     - ``scan_mode``
     - ``scan_en``
     - Clocks
   * - func
     - 0
     - 0
     - ``dac_clk``, ``adc_clk``, ``apb_clk``
   * - shift
     - 1
     - 1
     - ``scan_clk`` in every domain
   * - capture
     - 1
     - 0
     - launch and capture pulse pair from each clock controller, ``scan_clk`` in the APB domain

The ``dac_clk`` and ``adc_clk`` domains each have an on-chip clock controller.
In func it passes the functional clock, about three functional cycles after ``scan_mode`` falls.
In shift it passes ``scan_clk``, once the functional side has stopped.
In capture, after ``scan_en`` falls, it waits 16 ns of functional clock cycles (16 ``dac_clk`` or 8 ``adc_clk`` cycles)
after the synchronized fall, so that ``scan_en`` has settled at every scan flip-flop, then gives exactly two full-width pulses at the functional period,
and then holds its clock low until ``scan_en`` rises again.
The functional side opens only after the scan side has closed, and the scan side opens only after the functional side has stopped
with its last pulse complete, so no mode change gives a short pulse.

The tester must keep these rules:

* ``scan_en`` and ``scan_mode`` change only while ``scan_clk`` is low.
* No ``scan_clk`` rising edge comes within 40 ns after a change of ``scan_en`` or ``scan_mode``.
* In capture, ``scan_en`` stays 0 for at least 60 ns.
* From func, ``scan_mode`` and ``scan_en`` may rise together, or ``scan_mode`` first.
  Each controller passes up to three more functional edges after they rise. Its domain's scan flip-flops shift only once
  the controller has stopped the functional clock, so those edges capture, and the registers hold the state that the last of them left.
* The APB domain's scan flip-flops take ``scan_en`` directly and leave ``apb_clk`` when ``scan_mode`` rises.
  On a joint rise, ``apb_clk`` must not rise in the nanosecond before it, because an ``apb_clk`` edge that passes the clock mux just ahead of
  ``scan_mode`` can reach the APB registers after ``scan_en`` has. With ``scan_mode`` rising at least 50 ns ahead of ``scan_en`` there is no such condition.
* ``scan_mode`` falls only with ``scan_en`` at 0, at least 40 ns after ``scan_en`` fell, so that the shift enable has fallen at every scan
  flip-flop before a controller passes its first functional edge, three functional cycles after ``scan_mode`` falls.
* ``dac_clk`` and ``adc_clk`` run throughout a test, and a test starts in func with each of them having run for at least eight cycles,
  because each controller closes its functional side, and counts its capture pulses, on its functional clock.

The APB domain runs on ``scan_clk`` whenever ``scan_mode`` is 1.

APB access
----------

The bridge is an APB3 slave. All inputs are registered at the port, so every access has at least one wait state.
An access to an APB-domain register ends with ``apb_pready`` in the second cycle of its access phase.
Staging writes and the accesses that the bridge refuses without crossing (unmapped addresses, capture-memory writes, errors at the APB-domain registers,
and accesses to a domain in reset) also end in the second cycle of their access phase.
An access to the dac or adc domain crosses to that domain with a request and acknowledge handshake and takes a variable number of wait states (about ten ``apb_clk`` cycles).
``apb_prdata`` is 0 except in the cycle that ends a read.
``apb_pready`` and ``apb_pslverr`` are 0 except in the cycle that ends a transfer.

An access ends with ``apb_pslverr`` = 1, and has no effect, when:

* its address is unmapped,
* it writes a capture memory or a read-only register,
* its domain is in reset when the access starts (this includes a staging write to a segment or plan address while the dac domain is in reset),
* it reaches an unused offset of a register range.

An access during which its domain enters reset also ends with ``apb_pslverr`` = 1.
A memory write that the domain performed before the reset stays performed.
A register write is undone by the reset itself, because the reset returns every register of the domain to its reset value.
The bridge completes a crossing access only two ``apb_clk`` cycles after it has seen the acknowledge, and only if the domain's reset flag is still clear then.
A receiving domain that sees the request withdrawn (because the APB domain was reset) finishes the command it is performing but does not acknowledge it.

The APB domain's own reset takes effect at the third ``apb_clk`` edge after ``apb_rst_n`` falls, because its assertion is synchronous.
A transfer whose normal end is that edge still ends there (a read of ``ID``, for example, with ``apb_pready`` = 1 sampled at that edge).
A transfer that the bridge took before its reset and that did not end at that edge ends after the reset with ``apb_pslverr`` = 1 and is not performed again.
The bridge takes a transfer at the end of the first cycle of its access phase, which is before the reset for every transfer whose setup phase began before ``apb_rst_n`` fell.
A transfer whose setup phase falls inside the reset waits until the reset has ended and is then performed.

Address map
-----------

.. list-table::
   :header-rows: 1

   * - Range
     - Size
     - Domain
     - Contents
   * - ``0x0000`` to ``0x0FFF``
     - 4 KB
     - dac
     - segment memory 0, 256 words of 16 bytes
   * - ``0x1000`` to ``0x1FFF``
     - 4 KB
     - dac
     - segment memory 1
   * - ``0x2000`` to ``0x27FF``
     - 2 KB
     - dac
     - plan memory, 64 words of 32 bytes
   * - ``0x2800`` to ``0x28FF``
     - 256 B
     - dac
     - sequence table, 64 entries of 4 bytes
   * - ``0x2C00`` to ``0x2FFF``
     - 1 KB
     - adc
     - capture memory 0, 256 words of 4 bytes, read-only
   * - ``0x3000`` to ``0x33FF``
     - 1 KB
     - adc
     - capture memory 1, read-only
   * - ``0x3800`` to ``0x383F``
     - 64 B
     - apb
     - APB-domain registers
   * - ``0x3840`` to ``0x387F``
     - 64 B
     - dac
     - dac-domain registers
   * - ``0x3880`` to ``0x38FF``
     - 128 B
     - adc
     - adc-domain registers

Every other address is unmapped. Bits 1:0 of the address are ignored.

Wide memory words
~~~~~~~~~~~~~~~~~

A segment word has four 32-bit lanes and a plan word eight.
Lane ``l`` of word ``w`` is at byte offset ``16w + 4l`` (segment) or ``32w + 4l`` (plan).
The macros have no write mask, so a word is written whole.
A write to any lane but the top one (lane 3 of a segment word, lane 7 of a plan word) is kept in APB-side staging register ``l``
and ends at once, without crossing.
A write to the top lane sends the word formed from staging lanes 0 to top-1 and the written data, and writes it to the memory.
The staging lanes are shared by both segment memories and the plan memory and keep their values until written again.
A read of any lane reads the whole word from the memory and returns the addressed lane.

The sequence table and the registers are 32 bits wide and written directly.
Unused bits of a sequence entry read 0.

Registers
---------

Offsets are from ``0x3800``. Fields not listed read 0 and ignore writes.
Every register resets to 0 unless the table says otherwise.

APB domain
~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Offset
     - Name
     - Access
     - Fields
   * - ``0x00``
     - ``ID``
     - RO
     - 31:0 block identifier, ``0x56415747``
   * - ``0x04``
     - ``STATUS``
     - RO
     - 0 dac domain in reset; 1 adc domain in reset

Dac domain
~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Offset
     - Name
     - Access
     - Fields
   * - ``0x40``
     - ``SEQ_CTRL``
     - RW
     - 0 ``run``; 1 ``repeat``; 13:8 ``first`` entry; 21:16 ``last`` entry
   * - ``0x44``
     - ``SEQ_STATUS``
     - RO
     - 0 ``playing``; 13:8 entry now playing, or the last one played while stopped (0 after reset); 31:16 number of entries started since reset, wrapping
   * - ``0x48``
     - ``PILOT_EN``
     - RW
     - 0 band 0 pilot 0; 1 band 0 pilot 1; 2 band 1 pilot 0; 3 band 1 pilot 1
   * - ``0x50``
     - ``PILOT_FREQ00``
     - RW
     - 31:0 frequency word of band 0 pilot 0
   * - ``0x54``
     - ``PILOT_FREQ01``
     - RW
     - band 0 pilot 1
   * - ``0x58``
     - ``PILOT_FREQ10``
     - RW
     - band 1 pilot 0
   * - ``0x5C``
     - ``PILOT_FREQ11``
     - RW
     - band 1 pilot 1
   * - ``0x60``
     - ``CORR0``
     - RO
     - 31:0 band 0 correction in effect, 24 bits sign-extended
   * - ``0x64``
     - ``CORR1``
     - RO
     - band 1 correction in effect

Adc domain
~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Offset
     - Name
     - Access
     - Fields
   * - ``0x80``
     - ``EST_CTRL``
     - RW
     - 0 ``enable`` (windows and Goertzel bank); 1 ``capture``; 3:2 ``window`` (length 64 shifted left by the code: 64, 128, 256, 512); 5:4 ``shift`` (input right shift, 0 to 3)
   * - ``0x84``
     - ``CAP_STATUS``
     - RW
     - 0 ``full0`` (write 1 to clear); 1 ``full1`` (write 1 to clear); 2 ``last`` (RO, the memory written last); 31:16 ``skipped`` (RO, windows not captured because no memory was free, wrapping)
   * - ``0x88``
     - ``WINDOW_COUNT``
     - RO
     - 15:0 windows ended since ``enable`` was set, wrapping
   * - ``0x8C``
     - ``TRK_CTRL``
     - RW
     - 0 band 0 tracking enable; 1 band 1 tracking enable; 8 clear band 0 integrator (reads 0); 9 clear band 1 integrator (reads 0)
   * - ``0x90`` + 4k
     - ``BIN_COEF0`` to ``BIN_COEF3``
     - RW
     - 11:0 ``c``, 2 cos(w) with 10 fraction bits; 27:16 ``s``, sin(w) with 11 fraction bits
   * - ``0xA0`` + 4k
     - ``BIN_REF0`` to ``BIN_REF3``
     - RW
     - 15:0 phase reference of bin k, a full turn is 65536
   * - ``0xB0`` + 4b
     - ``MAG_MIN0``, ``MAG_MIN1``
     - RW
     - 15:0 unsigned magnitude threshold of band b
   * - ``0xB8`` + 4b
     - ``GAIN0``, ``GAIN1``
     - RW
     - 15:0 ``kp``, 31:16 ``ki``, unsigned loop gains of band b
   * - ``0xC0`` + 4k
     - ``BIN_RESULT0`` to ``BIN_RESULT3``
     - RO
     - 15:0 phase of bin k; 31:16 magnitude of bin k
   * - ``0xD0``
     - ``TRK_ERR``
     - RO
     - 15:0 band 0 phase error; 31:16 band 1 phase error, as used by the last update
   * - ``0xD4``
     - ``TRK_CORR0``
     - RO
     - 31:0 band 0 correction, 24 bits sign-extended
   * - ``0xD8``
     - ``TRK_CORR1``
     - RO
     - band 1 correction
   * - ``0xDC``
     - ``TRK_STATUS``
     - RO
     - 0 band 0 held at the last update; 1 band 1 held at the last update

Bins 0 and 1 measure band 0's pilots 0 and 1, bins 2 and 3 band 1's.

Playback
--------

Sequence entries
~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 7:0
     - ``start``, first segment word
   * - 15:8
     - ``length``, words less one
   * - 21:16
     - ``loops``, loop count less one
   * - 27:22
     - ``plan``, plan memory word

An entry plays segment words ``start`` to ``start + length`` (modulo 256) of both segment memories, ``loops + 1`` times,
so it lasts ``4 (length + 1) (loops + 1)`` samples.
The shortest entry that can follow another without a gap is two words long.
An entry with ``length`` = 0 and ``loops`` = 0 plays its one word twice.

Writing ``run`` = 1 while the sequencer is stopped starts playback at entry ``first``.
After each entry the next one is ``first`` if the entry was ``last`` and ``repeat`` is 1,
none if it was ``last`` and ``repeat`` is 0, and otherwise the entry index plus one, modulo 64.
When an entry begins, ``repeat``, ``first`` and ``last`` choose the entry that follows it, so a write while an entry plays acts from the entry after the next.
``run`` is read at the end of each entry, and playback stops there if it is 0.
``run`` also returns to 0 when playback stops after ``last``.
Entries follow each other without a gap. While the sequencer is stopped, every band sample is 0 and the marker is 0,
while the NCO and pilots keep running. Each DAC word is then mid-scale plus the band's enabled pilots, and 0x800 when none is enabled.

Segment words
~~~~~~~~~~~~~

Lane ``l`` of a segment word is sample ``l`` of that word, played in lane order: bits 15:0 are I and bits 31:16 are Q, each a 16-bit signed number.

Plan words
~~~~~~~~~~

Bits ``128b + 127`` to ``128b`` of a plan word belong to band b.

.. list-table::
   :header-rows: 1

   * - Bits (within the band's 128)
     - Field
   * - 31:0
     - NCO frequency word, unsigned, a full turn is 2^32
   * - 47:32
     - FIR coefficient ``h0``
   * - 63:48
     - ``h1``
   * - 79:64
     - ``h2``
   * - 95:80
     - ``h3``
   * - 127:96
     - not used

The entry's plan word is read while the entry before it plays (for the first entry, before playback starts),
and takes effect with the entry's first sample.

Band sample path
~~~~~~~~~~~~~~~~

For each band, sample index n counts ``dac_clk`` cycles. x[n] is the segment sample (0 while stopped),
and an entry's settings apply to every n whose x[n] belongs to that entry.
All sums below are exact before the stated rounding, and ``>>>`` is an arithmetic shift right (floor).

FIR. With T = ``FIR_TAPS`` (odd, 3 to 7) and M = (T + 1) / 2,
``a[n] = sum over j < M - 1 of h_j (x[n - j] + x[n - T + 1 + j]) + h_(M-1) x[n - M + 1]``, for I and Q alike.
``y[n] = sat16((a[n] + 2^13) >>> 14)``. The coefficients are 16-bit signed with 14 fraction bits.
Samples before the first sample after reset are 0. While stopped, the FIR keeps the coefficients of the last entry played.
The design is built with T = 3, so ``h0`` (the outer taps) and ``h1`` (the centre tap) are used and ``h2`` and ``h3`` are ignored.

NCO. ``P[n + 1] = P[n] + F[n]`` modulo 2^32, where F[n] is the frequency word of the entry of sample n
(the last one played while stopped; 0 after reset), and P is 0 after reset.
The correction phase ``C[n + 1] = C[n] + K[n]`` modulo 2^32, where K[n] is the band's correction in effect, sign-extended from 24 bits.
``theta[n] = P[n] + C[n]``.

Sine table. With ``a = theta[31:21]`` and ``T(i) = round(32767 sin(2 pi (i + 0.5) / 2048))`` for i = 0 to 511,
``sin(a)`` is ``T(a[8:0])``, ``T(511 - a[8:0])``, ``-T(a[8:0])`` or ``-T(511 - a[8:0])`` for ``a[10:9]`` = 0, 1, 2 or 3,
and ``cos(a) = sin(a + 512)`` modulo 2048. This follows the table-addressed NCO of *Coded pilot synchronization in wide band sub-THz communication systems*, section 2.6.

Rotator. ``ri = y_i cos - y_q sin`` and ``rq = y_i sin + y_q cos``; ``d_i = (ri + 2^18) >>> 19`` and ``d_q`` likewise.

Pilots. Each band has two pilots k = 0, 1 with phase ``Q_k[n + 1] = Q_k[n] + G_k`` modulo 2^32, G_k from ``PILOT_FREQbk``, Q_k 0 after reset.
With ``p = (Q_k[n] + C[n])[31:24]`` and ``U(i) = round(65 sin(2 pi (i + 0.5) / 256))`` for i = 0 to 63,
``psin(p)`` is ``U(p[5:0])``, ``U(63 - p[5:0])``, ``-U(p[5:0])`` or ``-U(63 - p[5:0])`` for ``p[7:6]`` = 0 to 3, and ``pcos(p) = psin(p + 64)`` modulo 256.
A pilot adds ``pcos + j psin`` when its ``PILOT_EN`` bit is 1, else 0. The pilot phases run whether enabled or not.

Output. ``s_i = sat12(d_i + pcos_0 + pcos_1)`` and ``s_q = sat12(d_q + psin_0 + psin_1)``.
The ports carry them in offset binary, ``dacb_i = s_i + 2048`` and ``dacb_q = s_q + 2048`` as 12-bit unsigned numbers, which is s with bit 11 inverted.
The format is fixed in the layout, and no register selects it. Release 1.1 and earlier sent s itself, in two's complement, and reset the words to 0x000.
``dacb_mark`` is 1 on the output sample whose x[n] is the first sample of an entry.
The pipeline latency from a segment read to the output is fixed; samples of both bands with the same n leave on the same cycle.

Collisions in the dac domain
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The segment memories are read by playback once every four cycles, and APB accesses take the other three.
An APB write of a segment word and a playback read of the same word are never in the same cycle:
each played word is either entirely the old or entirely the new contents, and which one is free.
The sequencer's prefetch has priority over APB at the plan memory and the sequence table.
A plan word or sequence entry written while it may be prefetched is used either whole old or whole new, and which one is free.
A register write takes effect in the cycle that the dac domain performs it. ``SEQ_CTRL`` written while playing acts only where
its fields are read, when the next entry begins (``repeat``, ``first`` and ``last``) or at the end of the entry that is playing (``run``).

Estimator
---------

Windows
~~~~~~~

While ``enable`` is 1 the estimator cuts the ``adc_data`` samples into back-to-back windows of N samples, N = 64 shifted left by ``window``.
The first window starts a few ``adc_clk`` cycles after ``enable`` is set, at a cycle that the bench must find for itself
(for example from the capture memory). ``window`` and ``shift`` must only be changed while ``enable`` is 0.
A write that sets ``enable`` may also set ``window`` and ``shift``, and a write that clears it must leave them unchanged.

``WINDOW_COUNT`` returns to 0 when ``enable`` is set. Clearing ``enable`` abandons the window in progress: its capture memory stays
not full with part of the window written, and a window that has already ended is still processed and sent.
``capture`` is read at each window start, and ``skipped`` counts at the window end.
When a window end sets a ``full`` flag in the same cycle as software clears it, the flag is set.
The ``BIN_RESULT`` registers change one bin a cycle at the end of each window's CORDIC.
A clear of an integrator acts on the update that is in progress, or on the next one, whichever it reaches first.

Capture
~~~~~~~

While ``capture`` is 1, each window is written into a free capture memory: the one not written last if it is free, else the other if it is free.
If neither is free, the window is not captured and ``skipped`` counts it.
After reset ``last`` is 0, so the first window goes into memory 1.
Word w of the memory holds the window's samples 2w in bits 11:0 and 2w + 1 in bits 27:16, as they came from the port; other bits are 0.
Words from N / 2 on keep their old contents. At the window end the memory's ``full`` flag is set and ``last`` names it.
A full memory is never written until software clears its flag, so a full memory can be read at any speed.
Capture writes have priority over APB reads of the same memory. A read of a memory that is not full returns a word of no defined window.

Goertzel bank
~~~~~~~~~~~~~

Each sample is ``x[n] = adc_data >>> shift``. Each bin k keeps a 20-bit state that wraps on overflow, set to 0 at each window start:
``s[n] = wrap20(x[n] + ((c_k s[n - 1]) >>> 10) - s[n - 2])``, with ``s[-1] = s[-2] = 0``.
The state cannot overflow while ``N 2^(11 - shift) / |sin(w)|`` is below 2^19; the software keeps to that bound.
At the window end, with ``s1 = s[N - 1]`` and ``s2 = s[N - 2]``, the bin gives
``re = s1 - ((c_k s2) >>> 11)`` and ``im = (s_k s2) >>> 11``, both 22-bit signed.

CORDIC. Starting from ``X = re`` and ``Y = im`` (24 bits): if ``X < 0`` then ``X = -X``, ``Y = -Y`` and ``Z = 32768``, else ``Z = 0``.
Then for i = 0 to 13: if ``Y >= 0`` then ``X, Y, Z = X + (Y >>> i), Y - (X >>> i), Z + A_i``, else ``X - (Y >>> i), Y + (X >>> i), Z - A_i``,
with Z modulo 65536 and A = 8192, 4836, 2555, 1297, 651, 326, 163, 81, 41, 20, 10, 5, 3, 1 (``round(65536 atan(2^-i) / 2 pi)``).
The bin's phase is Z, its magnitude ``X >>> 8`` in 16 bits (X being 1.6468 times the vector's length).

Tracking loop
~~~~~~~~~~~~~

For each band b, with pilots ``e1 = wrap16(phase_(2b) - BIN_REF_(2b))`` and ``e2 = wrap16(phase_(2b+1) - BIN_REF_(2b+1))``:
the band is live when its tracking enable is 1 and both of its bins' magnitudes are at least ``MAG_MIN_b``; otherwise it is held.

A live band keeps the pilot difference D, 17 bits, a full turn being 65536, so D counts up to two turns.
At the first live window after the tracking enable changes from 0 to 1, ``D = sext17(wrap16(e2 - e1))``.
At each later live window, ``D = D + sext17(wrap16(e2 - e1 - D[15:0]))`` modulo 2^17.
The phase error is ``err = wrap16(e1 + D[16:1])``. This is the circular mean of e1 and e2, and D moves smoothly when the pilots drift apart.
A held band has ``err = 0`` and keeps D.

The PI filter has a 40-bit integrator I, 0 after reset and after a clear:
``I = sat40(I + err * ki)``, ``u = err * kp + I`` (with the new I), ``corr = sat24(-(u >>> 16))``.
A held band therefore keeps its correction at the integrator's value.
With the proportional term alone, a phase error decays with a time constant of 2^32 / ``kp`` ns,
so even at the largest ``kp`` (65535) the loop settles over tens of microseconds.

Once a window's four bins are through the CORDIC, both bands are updated together and the pair of corrections
is sent to the dac domain as one word. Both bands' corrections take effect on the same ``dac_clk`` cycle.
If a transfer is still in flight when a new pair is ready, the newest pair is sent when it ends.
Each band reads its enable, threshold, references and gains as its bins pass, so a register written during an update can reach the later bins and band only.

Latency
~~~~~~~

The tracking latency is counted from the last sample of a window at ``adc_data`` to the first output sample whose ``C[n]`` uses the new correction.
It is at most 30 ``adc_clk`` cycles followed by 16 ``dac_clk`` cycles.
