Poerava-SPCE interface
======================

This is what the block shows at its ports and registers. A testbench or a reference model can be written from it alone.
Every width is in bits, every vector component is in quarter-pel, and bit 0 is the least significant bit of a bus.

Ports
-----

.. list-table::
   :header-rows: 1

   * - port
     - direction
     - width
     - clock
     - function
   * - ``clk``
     - in
     - 1
     -
     - core clock, 680 ps
   * - ``rst_n``
     - in
     - 1
     - ``clk``
     - core reset, active low
   * - ``pclk``
     - in
     - 1
     -
     - APB clock, 10 ns, asynchronous to ``clk``
   * - ``presetn``
     - in
     - 1
     - ``pclk``
     - APB reset, active low
   * - ``job_valid``, ``job_ready``, ``job_data[63:0]``
     - in, out, in
     -
     - ``clk``
     - job in
   * - ``ref_valid``, ``ref_ready``, ``ref_data[255:0]``
     - in, out, in
     -
     - ``clk``
     - reference fill
   * - ``src_valid``, ``src_ready``, ``src_data[127:0]``
     - in, out, in
     -
     - ``clk``
     - source fill
   * - ``res_valid``, ``res_ready``, ``res_data[95:0]``
     - out, in, out
     -
     - ``clk``
     - result out
   * - ``apb_paddr[11:0]``, ``apb_psel``, ``apb_penable``, ``apb_pwrite``, ``apb_pwdata[31:0]``
     - in
     -
     - ``pclk``
     - APB3 request
   * - ``apb_prdata[31:0]``, ``apb_pready``, ``apb_pslverr``
     - out
     -
     - ``pclk``
     - APB3 response
   * - ``scan_en``, ``scan_in[15:0]``
     - in
     -
     -
     - scan shift enable and chain inputs
   * - ``scan_out[15:0]``
     - out
     -
     -
     - chain outputs, low in the RTL

The four streams use the usual valid/ready rule. A transfer takes place on a rising ``clk`` edge at which valid and ready
are both high. Once valid is high it must stay high, with its data unchanged, until that transfer. Ready may rise and fall
at any time, and the block's ready outputs never depend on its valid inputs in the same cycle. Every output is driven from
a register (see Resets for the one gate on the valid and ready outputs).

Jobs and windows
----------------

A job asks for the best quarter-pel vector of one 8x8 luma block. The block lies in a source CTU of 64x64 samples that
the source fill has delivered. Each job comes with a 17x17 reference window that the reference fill has delivered. Jobs and
windows pair up in order, so the n-th job after reset uses the n-th window after reset.

Job word
~~~~~~~~

.. list-table::
   :header-rows: 1

   * - bits
     - field
     - meaning
   * - 9:0
     - ``tag``
     - returned with the result
   * - 22:10
     - ``mvd_x``
     - signed, 4·mv_x − pmv_x, the integer vector minus the predicted vector
   * - 35:23
     - ``mvd_y``
     - signed, likewise for y
   * - 41:36
     - ``qp``
     - selects the lambda table entry
   * - 44:42
     - ``block_x``
     - block column in the CTU, in units of 8 samples
   * - 47:45
     - ``block_y``
     - block row in the CTU, in units of 8 samples
   * - 48
     - ``src_half``
     - source buffer half that holds the block's CTU
   * - 49
     - ``last``
     - last job of this CTU
   * - 63:50
     - ``window_row``
     - signed picture row of the window's top row

``window_row`` is equal to the block's picture row plus the vertical integer vector minus 4. The base revision does not
read it, because the reference cache pads the picture. The row-clamping revision reads it to clamp the window's rows at
the picture's last row (section Row clamping).

Reference window
~~~~~~~~~~~~~~~~

A window holds the samples ``W(c, r)``, with column ``c`` and row ``r`` from 0 to 16. The block's integer position, the
sample that the integer vector points at for block sample (0, 0), is ``W(4, 4)``. Samples are 10 bits.

The window is packed row-major into six lines of 512 bits, three rows a line. Sample ``W(c, r)`` sits at bits
``170·(r mod 3) + 10·c + 9`` down to ``170·(r mod 3) + 10·c`` of line ``r div 3``. Line 5 has rows 15 and 16 only, and
bits 510 and 511 of every line, like the unused third row of line 5, are ignored. A window is sent as 12 reference
beats: beat ``2k`` carries bits 255:0 of line ``k`` and beat ``2k+1`` carries bits 511:256.

Source CTU
~~~~~~~~~~

A CTU is sent as 512 source beats in raster order. Beat ``b`` carries samples ``8·(b mod 8)`` to ``8·(b mod 8) + 7`` of
CTU row ``b div 8``, and sample ``k`` of the beat is in bits ``16k+9`` down to ``16k``. Bits ``16k+15`` down to ``16k+10``
are ignored.

The source buffer has two halves. The first CTU after reset goes into half 0, the next into half 1, and so on
alternately. A job names its CTU's half in ``src_half``.

Result word
~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - bits
     - field
     - meaning
   * - 9:0
     - ``tag``
     - the job's tag
   * - 12:10
     - ``frac_x``
     - signed fractional offset of the best candidate, −3 to 3
   * - 15:13
     - ``frac_y``
     - likewise for y
   * - 39:16
     - ``cost``
     - the best candidate's cost
   * - 55:40
     - ``ssim``
     - the best candidate's SSIM, signed, 16384 is 1.0
   * - 81:56
     - ``sse``
     - the best candidate's sum of squared errors
   * - 95:82
     -
     - zero

Results leave in job order, one for each job.

Search
------

Each job scores 17 candidates, each a fractional offset ``(fx, fy)`` added to the integer vector. Pass 1 scores the integer
position and its eight half-pel neighbours. Pass 2 scores the eight quarter-pel neighbours of the pass-1 winner
``(wx, wy)``. The candidates are numbered in this order, which also settles ties:

.. list-table::
   :header-rows: 1

   * - numbers
     - pass
     - offsets, in number order
   * - 0
     - 1
     - (0, 0)
   * - 1 to 8
     - 1
     - (−2, −2), (0, −2), (2, −2), (−2, 0), (2, 0), (−2, 2), (0, 2), (2, 2)
   * - 9 to 16
     - 2
     - (wx−1, wy−1), (wx, wy−1), (wx+1, wy−1), (wx−1, wy), (wx+1, wy), (wx−1, wy+1), (wx, wy+1), (wx+1, wy+1)

The winner of a pass is the candidate of lowest cost so far. A candidate replaces the running best only when its cost is
strictly lower, so on a tie the lower number wins. The result reports the best of all 17.

Prediction
~~~~~~~~~~

Each candidate's prediction ``P(i, j)`` for block column ``i`` and row ``j`` (0 to 7) is the HEVC luma interpolation for
10-bit samples followed by the default uni-prediction rounding. For an offset component ``f``, the integer part is
``n = −1`` when ``f < 0`` and ``n = 0`` otherwise, and the phase is ``f − 4n``, from 0 to 3. The filters are:

.. list-table::
   :header-rows: 1

   * - phase
     - taps ``h0`` to ``h7``
   * - 0
     - 0, 0, 0, 64, 0, 0, 0, 0
   * - 1
     - −1, 4, −10, 58, 17, −5, 1, 0
   * - 2
     - −1, 4, −11, 40, 40, −11, 4, −1
   * - 3
     - 0, 1, −5, 17, 58, −10, 4, −1

With ``(nx, px)`` and ``(ny, py)`` the integer parts and phases of ``fx`` and ``fy``, the horizontal stage forms, for
each window row ``r``,

``H(i, r) = (Σ_k hpx[k] · W(i + nx + k + 1, r)) >> 2``

and the vertical stage forms

``Q(i, j) = H(i, j + 4)`` when ``py = 0``, and otherwise
``Q(i, j) = (Σ_k hpy[k] · H(i, j + ny + k + 1)) >> 6``.

The prediction is ``P(i, j) = min(1023, max(0, (Q(i, j) + 8) >> 4))``. Here ``>>`` is an arithmetic shift, which rounds
towards minus infinity, and ``k`` runs from 0 to 7. For phase 0 the horizontal stage gives ``16·W``, so the whole chain is
equal to the standard's separate cases, and an integer candidate predicts ``W(4 + i, 4 + j)`` itself. A candidate reads
window rows and columns 0 to 15 only.

Source statistics
~~~~~~~~~~~~~~~~~

``S(i, j)`` is the block's source sample. The block is split into four 4x4 quadrants, numbered 0 (top left), 1 (top
right), 2 (bottom left) and 3 (bottom right). Each 4x4 block of the CTU has a masking weight computed from its own 16
samples:

``a = 16·Σs² − (Σs)²``, ``L`` the number of significant bits of ``a`` (0 for ``a = 0``), and ``weight = 20 − (L >> 1)``.

The weight is therefore 20 for a flat block and falls to 7 for the busiest, whose ``a`` has 26 bits. It is a fraction with 4 bits after the point,
so 16 means 1.0.

Cost
~~~~

Over the 64 samples of a candidate, with ``d = P − S``:

.. list-table::
   :header-rows: 1

   * - sum
     - definition
     - width
   * - ``sum_p``
     - Σ P
     - 16
   * - ``sum_pp``
     - Σ P²
     - 26
   * - ``sum_ps``
     - Σ P·S
     - 26
   * - ``sse``
     - Σ d²
     - 26
   * - ``wsse``
     - Σ over quadrants of weight · (Σ d² in the quadrant)
     - 31
   * - ``sum_s``
     - Σ S
     - 16
   * - ``sum_ss``
     - Σ S²
     - 26

SSIM is formed for the 8x8 block as a whole, scaled so that all terms are integers. With ``A = sum_p``, ``B = sum_s`` and
the constants ``c1`` and ``c2`` from the registers:

.. list-table::
   :header-rows: 1

   * - term
     - definition
     - width
   * - ``num1``
     - 2·A·B + c1
     - 34
   * - ``den1``
     - A² + B² + c1
     - 34
   * - ``num2``
     - 2·(64·sum_ps − A·B) + c2
     - 35, signed
   * - ``den2``
     - (64·sum_pp − A²) + (64·sum_ss − B²) + c2
     - 34

Each ratio ``q = num / den`` is formed in the following way, for ``(num1, den1)`` and for ``(|num2|, den2)``:

1. If ``den = 0``, then ``q = 16384``.
2. Otherwise let ``e`` be the bit length of ``den`` minus 1 and ``s = e − 15``. For ``s ≥ 0``, ``m = den >> s`` and
   ``n = num >> s``. For ``s < 0``, ``m = den << −s`` and ``n = num << −s``. Then ``m`` lies in [32768, 65535].
3. The reciprocal is ``R = (T · (2^25 − m·T)) >> 17``, where ``T = floor((131201 + 2x) / (258 + 4x))`` and
   ``x = (m >> 9) mod 64``. This is a 64-entry first guess followed by one Newton-Raphson step, and ``R`` is within 6 of
   ``2^31 / m``.
4. ``q = min(16384, (n · R) >> 17)``.

The second ratio takes the sign of ``num2``: ``q2`` is negated when ``num2 < 0``. Then:

.. list-table::
   :header-rows: 1

   * - figure
     - definition
   * - ``ssim``
     - (q1 · q2) >> 14, from −16384 to 16384
   * - ``dist``
     - min(2^24 − 1, (((wsse >> 4) · k_sse) >> 6) + (((16384 − ssim) · k_ssim) >> 6))
   * - ``bits(v)``
     - 2·floor(log2(c + 1)) + 1, with ``c = 2v − 1`` for ``v > 0`` and ``c = −2v`` otherwise
   * - ``rate``
     - (lambda · (bits(mvd_x + fx) + bits(mvd_y + fy))) >> 4
   * - ``cost``
     - min(2^24 − 1, dist + rate)

``lambda`` is the lambda table entry at the job's ``qp``, a fraction with 4 bits after the point. ``bits`` is the length
of the signed Exp-Golomb code of the vector difference component, at most 27 for the largest difference, so
``rate`` has at most 23 bits. ``ssim`` reaches 16384 only when both denominators are 0, and otherwise a perfect match
gives 16380 to 16383.

Registers
---------

The register file is on APB3 at 32 bits. Addresses are byte addresses of 32-bit words, and ``apb_paddr[1:0]`` is ignored.
Fields not listed read as zero and ignore writes.

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - bits
     - reset
     - function
   * - 0x000
     - ``ID``
     - read
     - 31:0
     - 0x53504345
     - block identity
   * - 0x004
     - ``CTRL``
     - read, write
     - 0
     - 1
     - ``job_enable``: jobs are accepted only while it is 1
   * - 0x008
     - ``STATUS``
     - read
     - 0
     -
     - ``busy``: a job is in the pipeline or a result waits
   * -
     -
     -
     - 1
     -
     - ``ref_fill_half``: the half that the reference fill writes next
   * -
     -
     -
     - 2
     -
     - ``src_fill_half``: the half that the source fill writes next
   * -
     -
     -
     - 7:4
     -
     - ``results_waiting``: finished results in the block, the one on ``res_data`` included
   * - 0x00C
     - ``RESULTS``
     - read
     - 31:0
     - 0
     - results delivered since reset, wrapping
   * - 0x010
     - ``K_SSE``
     - read, write
     - 7:0
     - 64
     - weight of the weighted SSE in the distortion, 64 is 1.0
   * - 0x014
     - ``K_SSIM``
     - read, write
     - 15:0
     - 256
     - weight of the SSIM loss in the distortion
   * - 0x018
     - ``C1``
     - read, write
     - 19:0
     - 428658
     - SSIM constant c1, (0.01·1023)² · 4096
   * - 0x01C
     - ``C2``
     - read, write
     - 23:0
     - 3857925
     - SSIM constant c2, (0.03·1023)² · 4096
   * - 0x020
     - ``HEIGHT``
     - read, write
     - 12:0
     - 0
     - picture height in lines for row clamping, 0 for none; row-clamping revision only, an error in the base
   * - 0x400 to 0x4FC
     - ``LAMBDA[qp]``
     - read, write
     - 20:0
     - none
     - lambda for ``qp = (address − 0x400) / 4``

An access to any other address, and a write to ``ID``, ``STATUS`` or ``RESULTS``, completes with ``apb_pslverr`` high and
changes nothing. A read with an error returns zero. The lambda table is an SRAM. It keeps its contents through both resets
and is undefined after power-up, so software writes every entry that its jobs use before the first job.

APB transfers
~~~~~~~~~~~~~

Every access takes more than one ``pclk`` cycle, so ``apb_pready`` is low in the first cycle of the access phase. The
access is carried to the core clock and performed there, and ``apb_pready`` rises with the read data and the error flag
once the core has answered. An access takes six ``pclk`` cycles, the setup cycle and five access cycles. The first
access after a ``presetn`` that cut an access short can take seven.

The APB side follows the core reset through its own synchronizer of ``rst_n``. While it sees the core in reset, an access
completes in its second access cycle with ``apb_pslverr`` high and is not performed. At the end of a core reset this
holds for every access whose setup cycle ends at or before the first ``pclk`` edge that samples ``rst_n`` high, although
the core may be out of reset by then. An access whose setup cycle ends at a later edge is performed normally.

``pclk`` may stop while no access is in progress. Jobs go on meanwhile, since only the APB side runs on ``pclk``.

Register changes and jobs
~~~~~~~~~~~~~~~~~~~~~~~~~

Jobs are scored in groups of up to four (see the specification, section Scheduling). A write to ``K_SSE``, ``K_SSIM``,
``C1`` or ``C2`` takes effect for the first group that starts after the write is performed, and never within a group, so
each job is scored under one setting. With one round a pass (8 or 9 lanes), a job sent after ``apb_pready`` has completed
the write is scored with the new setting, because a group takes its last job 48 cycles after its first and the write
completes about 55 cycles after the core performed it. With two rounds a pass such a job can still join a group that
started before the write, so software that needs a known setting for a given job writes it while the block is idle.

A job reads its lambda entry once, when it is accepted. The job's read has priority, and an APB access to the table
waits for it and is performed in the next cycle, so neither is lost. A job accepted in the same cycle as an APB write to
its own ``qp`` entry is scored with the old value, and any later job with the new one.

``CTRL.job_enable`` at 0 holds ``job_ready`` low from the next cycle. Jobs already accepted finish normally.

Row clamping
~~~~~~~~~~~~

In the row-clamping revision a job whose window crosses the picture's last row has the rows below it replaced. With
``HEIGHT`` above zero, the job's valid-row count is ``v = HEIGHT − window_row``, limited to the range 1 to 17, and window
rows ``v`` to 16 are read as row ``v − 1`` by every candidate of the job, in both passes. A window that starts at or below
the last row has ``v = 1``, and the reference cache sends the last picture row as its row 0. With ``HEIGHT`` at zero the
window is read as written, and the results equal the base revision's bit for bit.

The count is taken in the cycle of the job's transfer and kept until the job's result, so a job keeps the height it was
transferred with through both passes, whatever is written to ``HEIGHT`` after it. ``HEIGHT`` may be written at any time,
also while jobs wait at the port and run, and every job is scored with one height, the old or the new one, never a mix
of their bits. The core performs the write in one core cycle, which we call W, raises the acknowledge at its end, and
``HEIGHT`` takes the new value two cycles later. No job is transferred in cycles W+3 and W+4, while the new value reaches
the count. A job transferred in cycle W+2 or earlier uses the old height, and one transferred in W+5 or later the new one.

Seen from the ports, a job transferred after ``apb_pready`` has completed the write uses the new height, because the
acknowledge needs two ``pclk`` edges to reach the APB side. A job transferred before the write's setup phase uses the old
height, because the request needs two core edges to reach the core. A job transferred between the two uses either,
depending on the cycle in which the core performs the write, which the software cannot see. It gets one of the two
heights, whole.

A write to ``HEIGHT`` holds back a waiting job by two cycles at most, and only when the write falls just before the
job's round would start. Then the job's slot stays empty for its group, as it does for a job that arrives late, and the
job is taken by the next free slot.

``rst_n`` clears ``HEIGHT`` to zero, and ``presetn`` leaves it. A core reset in the cycle in which the core performs the
write, or in one of the next two, leaves ``HEIGHT`` at zero, as it leaves every other register at its reset value
(section Resets).

Buffers and flow control
------------------------

Reference window buffer
~~~~~~~~~~~~~~~~~~~~~~~

The window buffer has two halves of 16 windows. The reference fill writes windows in order into one half, the fill half,
while jobs read from closed halves. A half closes when it holds 16 windows, or earlier when the next job is waiting for a
completely written window in it and the other half is free. The fill then moves to the other half, and ``ref_ready`` stays
low until that half is free. A half is freed when the last job that uses it has read its window for pass 2. A half is
therefore never written and read in the same cycle. An upstream that sends one window and then waits for that window's
job to finish does not deadlock the block. A half closes early only between windows, so an upstream that waits for a
result must not stop inside a window. Full rate needs the reference fill to run up to 16 windows ahead of the jobs.

Source buffer
~~~~~~~~~~~~~

Each source half holds one CTU. A half is free after reset, receives the next 512 source beats, and is then full.
``src_ready`` is low when the half that the fill writes next is not free. It is also low in the cycle after each beat of
the fourth row of every band of four rows, while that band's 4x4 sums are written, so a CTU takes 640 cycles at best.

A job is accepted only when its half is full. Accepting a job with ``last`` set bars further jobs from that half. The half
becomes free for the next CTU once that job has read its source for pass 2, and it is open to jobs again once that CTU is
complete. A job that names a half which is not full waits, even if an earlier CTU in that half is still being scored.

Job acceptance
~~~~~~~~~~~~~~

``job_ready`` is high for one cycle at a time, in the cycle in which the block can start the job's first pass. The job must
then have its window completely written and its half of the window buffer closed, its source half full, and a place in the
result queue. A job waits as long as ``job_ready`` is low, and nothing is lost by waiting. The block accepts at most one job
every 32 cycles on average, and at most four in 128 cycles.

In the row-clamping revision a job is transferred at the earliest in its fourth cycle at the port: ``job_valid`` must
have been high for three cycles when ``job_ready`` rises, where the base revision needs two. The job's window row is
registered inside the block and needs the extra cycle to reach the valid-row count (section Row clamping). Only a job that
arrives at an idle block, or just before its round would start, waits the extra cycle. Pass 1 still resolves within 64
cycles of the transfer, and a sustained workload, whose jobs wait ahead of their rounds, runs at the same cycles a job.

A job whose window half must first close early waits longer. If its window was complete when it arrived, the job is
transferred at the earliest in its fifth cycle at the port (sixth in the row-clamping revision), because the close takes
two cycles. A job that arrives before its window is complete is transferred at the earliest in the third cycle after the
one in which the window's last beat is transferred.

Results
~~~~~~~

The result queue has 8 entries. A job is only started when a place for its result is reserved, so results are never
dropped and ``res_ready`` may stay low for any time. ``res_valid`` then stays high with the same ``res_data``.

Resets
------

Both resets are asynchronous inputs. Each passes through a two-flop synchronizer in its own clock domain, and the domain is
in reset from the second rising edge of its clock after the reset input is sampled low until the second rising edge after
it is sampled high. No port of a domain accepts a transfer while that domain is in reset, and every valid and ready output
of the domain is low then. Those outputs are the only ones that pass a gate after their register, an AND with the
synchronized reset, so that they fall at the edge at which the reset takes effect.

.. list-table::
   :header-rows: 1

   * - reset
     - minimum length
     - what it clears
     - what it keeps
   * - ``rst_n``
     - 3 ``pclk`` periods (30 ns)
     - every job, window, CTU and result in the block, the result count, ``K_SSE``, ``K_SSIM``, ``C1``, ``C2``,
       ``CTRL`` and, in the row-clamping revision, ``HEIGHT`` to their reset values, the core side of the APB transfer
     - the lambda table
   * - ``presetn``
     - 2 ``pclk`` periods (20 ns)
     - the APB side of the transfer
     - everything in the core

After a core reset the next window, CTU and job are the first again, so the upstream starts all three streams afresh.
The 3-period minimum lets the APB side see every core reset, which it needs in order to complete an access that the reset
cut short. A master may start an access in the first cycle after it samples ``presetn`` high.

Transfers between the clocks
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

An APB access crosses to the core as a four-phase handshake. The APB side raises a request with the address, write flag and
data held stable, the core performs the access and raises an acknowledge with the read data and error flag held stable, the
APB side completes the access and lowers the request, and the core then lowers the acknowledge. A new request waits for the
acknowledge to be low. The cases in which a reset meets an access are these:

.. list-table::
   :header-rows: 1

   * - case
     - outcome
   * - core reset while the request is high and not yet performed
     - the APB side sees the reset and completes the access with ``apb_pslverr``; the access is not performed
   * - core reset after the access was performed, with ``rst_n`` low at the ``pclk`` edge three periods before the edge
       at which ``apb_pready`` is sampled high
     - the APB side completes the access with ``apb_pslverr`` and a read returns zero; a write stays performed unless
       the reset cleared its register
   * - core reset after the access was performed, with ``rst_n`` still high at that edge
     - the APB side completes the access without ``apb_pslverr`` and a read returns its data; the reset then clears a
       written register of the core to its reset value
   * - request still high when the core leaves reset
     - the core answers it with an error acknowledge and does not perform it
   * - APB reset during an access
     - the access is abandoned; a write that the core had already performed stays performed
   * - access in the first ``pclk`` cycle after either reset
     - performed normally after ``presetn``, and after ``rst_n`` if its setup cycle ends after the first ``pclk`` edge
       that samples ``rst_n`` high (section APB transfers)

While the core is in reset it takes no request, and its read data and error flag keep their values. The APB side raises
``apb_pready`` at the first ``pclk`` edge at which its synchronizers show either the acknowledge, with the core's read
data and error flag, or the core reset, with zero and ``apb_pslverr``, the reset taking precedence, and the access
completes at the next edge. So an access that completes at edge P ends with ``apb_pslverr`` exactly when ``rst_n`` is
already low at edge P-3, at every phase of ``clk`` against ``pclk``. A reset that falls later reaches the APB side after
it has taken the core's answer, so a write completes without ``apb_pslverr`` although the core reset then clears the
register, and a read completes with the data it read. This holds for every register that ``rst_n`` clears (``CTRL``,
``K_SSE``, ``K_SSIM``, ``C1``, ``C2`` and ``HEIGHT``). ``rst_n`` leaves the lambda table, so a write to a ``LAMBDA``
entry that completes with ``apb_pslverr`` may have been performed. Software that resets the core writes its settings
again after the reset, whatever an access in flight returned.
