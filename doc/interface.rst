Interface specification
=======================

Dufftown-VSF takes scan-ordered lidar points on ``s_pts_*``, four per beat, turns each point into a 42-bit Morton code, accumulates the points of one voxel, and sends the merged voxels in ascending code order on ``m_vox_*``. A voxel that is evicted after a larger code has already been sent leaves on ``m_spl_*`` for a second pass. The block is configured over a 32-bit APB port on its own clock. This document states what is seen at the ports and registers, and is the reference for the testbench and the reference model.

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
     - core clock, 1.05 GHz
   * - ``rst_n``
     - in
     - 1
     -
     - core reset, asserted low, asynchronous assertion
   * - ``s_pts_tdata``
     - in
     - 256
     - ``clk``
     - four points
   * - ``s_pts_tkeep``
     - in
     - 32
     - ``clk``
     - point enables, eight bits a point
   * - ``s_pts_tlast``
     - in
     - 1
     - ``clk``
     - last beat of a frame
   * - ``s_pts_tvalid``, ``s_pts_tready``
     - in, out
     - 1
     - ``clk``
     - AXI4-Stream handshake
   * - ``m_vox_tdata``
     - out
     - 256
     - ``clk``
     - four voxels in code order
   * - ``m_vox_tkeep``
     - out
     - 32
     - ``clk``
     - voxel enables, eight bits a voxel
   * - ``m_vox_tlast``
     - out
     - 1
     - ``clk``
     - last beat of a frame
   * - ``m_vox_tvalid``, ``m_vox_tready``
     - out, in
     - 1
     - ``clk``
     - AXI4-Stream handshake
   * - ``m_spl_tdata``
     - out
     - 128
     - ``clk``
     - two spilled voxels
   * - ``m_spl_tkeep``
     - out
     - 16
     - ``clk``
     - voxel enables, eight bits a voxel
   * - ``m_spl_tlast``
     - out
     - 1
     - ``clk``
     - last beat of a frame
   * - ``m_spl_tvalid``, ``m_spl_tready``
     - out, in
     - 1
     - ``clk``
     - AXI4-Stream handshake
   * - ``pclk``
     - in
     - 1
     -
     - APB clock, 200 MHz, asynchronous to ``clk``
   * - ``presetn``
     - in
     - 1
     -
     - APB reset, asserted low, asynchronous assertion
   * - ``apb_paddr``
     - in
     - 12
     - ``pclk``
     - byte address, bits 1 and 0 ignored
   * - ``apb_psel``, ``apb_penable``, ``apb_pwrite``
     - in
     - 1
     - ``pclk``
     - APB control
   * - ``apb_pwdata``, ``apb_prdata``
     - in, out
     - 32
     - ``pclk``
     - APB data
   * - ``apb_pready``, ``apb_pslverr``
     - out
     - 1
     - ``pclk``
     - APB completion and error
   * - ``scan_en``
     - in
     - 1
     -
     - scan shift enable, 0 in functional mode
   * - ``scan_mode``
     - in
     - 1
     -
     - scan test mode, 0 in functional mode
   * - ``scan_in``, ``scan_out``
     - in, out
     - 9
     -
     - scan chains (eight on ``clk``, chain 8 on ``pclk``)

The block has one parameter, ``WINDOW_DEPTH`` (8 to 40), which is the number of entries of the sorted window. It is 14 in this design, and the ID register reports it.

Formats
-------

A point is 64 bits. Point ``i`` of a beat lies at ``s_pts_tdata[64*i+63:64*i]``.

.. list-table::
   :header-rows: 1

   * - field
     - bits
     - meaning
   * - x
     - [15:0]
     - coordinate, two's complement
   * - y
     - [31:16]
     - coordinate, two's complement
   * - z
     - [47:32]
     - coordinate, two's complement
   * - intensity
     - [55:48]
     - unsigned
   * - flags
     - [63:56]
     - return flags

Point ``i`` is present when all eight bits ``s_pts_tkeep[8*i+7:8*i]`` are set. Any other value of the group drops the point. A beat can carry zero to four points in any lanes, and a beat with ``s_pts_tlast`` set ends the frame even when it carries no point.

A voxel is 64 bits.

.. list-table::
   :header-rows: 1

   * - field
     - bits
     - meaning
   * - code
     - [41:0]
     - Morton code
   * - mean
     - [49:42]
     - mean intensity of its points, rounded half up
   * - flags
     - [57:50]
     - OR of its points' flags
   * - count
     - [63:58]
     - number of points, saturated at 63

Voxels are packed from the low end of a beat: an ``m_vox_*`` beat with ``n`` voxels has ``m_vox_tkeep`` equal to ``2**(8*n) - 1`` and voxels ``0`` to ``n - 1`` in ascending code order. ``n`` is 1 to 4, except on the empty ``tlast`` beat of a frame end (section Frame end). An ``m_spl_*`` beat carries one or two voxels the same way. Bits of ``tdata`` outside the kept groups are undefined.

Voxelization
------------

Each point is mapped per axis with the applied configuration:

* ``d = p - ORIGIN`` as a 17-bit signed value,
* ``v = (d * SCALE) >>> 8`` with ``SCALE`` unsigned Q8.8 and an arithmetic shift.

The point is kept when ``BOX_MIN <= v <= BOX_MAX`` on all three axes, with the box bounds taken as unsigned 14-bit values and ``v`` as a signed value, so a negative ``v`` is always clipped. A clipped point is counted in ``COUNT_CLIPPED`` and has no other effect. From ECO 1 on, a present point whose eight return flags are all zero is clipped in the same way, whatever its coordinates, because the sensor marks a measurement that found no return so. Such a point counts in ``COUNT_POINTS`` and ``COUNT_CLIPPED`` only, so it neither forms nor joins a voxel, and a kept point of the same code in the same beat merges without its intensity, count or flags. Release 1.0 does not have this rule and keeps such a point like any other. Releases 1.1 to 1.4 have it. From ECO 2 on, a present point whose return flags have bits 7 and 6 both set is clipped in the same way, whatever its other flag bits and coordinates, because the sensor sets both bits on a return that its own filter classed as noise (rain, dust or blooming, for example). It counts as a point without a return does, and a point with only one of the two bits set is kept as before. Release 1.4 has this rule. Releases 1.0 to 1.3 keep such a point like any other. A kept point's voxel index on each axis is ``v[13:0]``, and its code interleaves the three indices: x index bit ``k`` goes to code bit ``3k``, y to ``3k+1`` and z to ``3k+2``.

Accumulation
------------

Kept points of one beat that share a code are first merged into one update. The update takes the place of the lowest lane among them, and holds the sum of their intensities, their count and the OR of their flags. Updates then go to one of eight banks. Bank bit ``i`` (``i`` from 0 to 2) is the XOR of code bits ``i``, ``i+4``, ``i+8`` and so on up to bit 41. Each bank holds 128 accumulators, direct mapped by the set: set bit ``j`` (``j`` from 0 to 6) is the XOR of code bits ``j``, ``j+7``, ``j+14``, ``j+21``, ``j+28`` and ``j+35``. An accumulator holds a code, an 18-bit intensity sum, a 10-bit count, the flags and an age stamp.

Each bank applies its updates in the order in which they arrived, beat by beat and, within a beat, in lane order. The result equals this serial execution for each update ``u`` at bank ``b``, set ``s``:

1. If the set holds no valid accumulator, ``u`` is installed.
2. If the set holds the same code and its count plus the update's count is at most 1,023, the two are merged (sums and counts added, flags ORed, stamp renewed).
3. If the set holds the same code and the count would pass 1,023, the stored accumulator is evicted and ``u`` is installed.
4. If the set holds another code (a collision), the stored accumulator is evicted and ``u`` is installed.

An installed or merged accumulator takes the current epoch as its stamp. Every eviction becomes a voxel with ``mean = floor((2 * sum + count) / (2 * count))``, the count saturated at 63 and the flags as stored, except for the ``MIN_COUNT`` drop below.

Each set also has a split mark, which is clear at the start of every frame. An eviction by collision, by the count limit or by age sets the mark of its set, because the evicted voxel may receive more points later in the frame. An accumulator that the flush evicts from a set without the mark is a whole voxel, since no other record of it has left the block in the frame. A whole voxel whose number of points (the 10-bit count, not the saturated field) is below ``MIN_COUNT`` is dropped and counted in ``COUNT_DROPPED``. A record from a set with the mark is never dropped, whatever its count, so the points of a split voxel are never lost and the second pass can merge its records and apply the threshold to the sum.

Aging is enabled by ``AGE.ENABLE``. The epoch is an 8-bit count that advances every ``AGE.TICK`` cycles of ``clk`` and pauses while any bank is held by a full eviction queue. A scrubber visits every set of every bank at least once in 2,048 cycles and evicts an accumulator when ``(epoch - stamp) mod 256 >= AGE.LIMIT``. With aging disabled the voxels of a frame depend only on the points and the configuration, and this is the case that the reference model computes exactly. With aging enabled, the union of the two output streams still holds every point exactly once, apart from whole voxels dropped by ``MIN_COUNT``, but a voxel can be split into several evictions.

Sorted output and spill
-----------------------

Voxels are evicted up to four per cycle. A sorted window of ``WINDOW_DEPTH`` entries holds them. Each voxel is compared with ``last_emitted``, the code of the last voxel that the window has moved to its output in the frame, up to three beats ahead of ``m_vox_*``. ``last_emitted`` is 0 at the start of each frame. A voxel whose code is below ``last_emitted`` is spilled to ``m_spl_*``. The others enter the window, and the window sends its smallest voxels when it holds more than ``EMIT_LEVEL`` entries, at most four a beat. The following hold for every frame:

* The codes on ``m_vox_*`` never fall. Equal codes can follow one another, in any order of their other fields.
* Every spilled voxel's code is below a code sent on ``m_vox_*`` in the same frame.
* The voxels of both streams together equal the frame's evictions as a multiset.
* The order of voxels on ``m_spl_*`` is the order of spilling and is not sorted. Voxels spilled in one cycle are in ascending code order.

Only the last word of a frame can carry a single voxel, so a spilled voxel can wait in the block until the frame ends.

The window depth sets how much disorder is tolerated before voxels spill. It does not limit throughput.

Frame end
---------

After a beat with ``s_pts_tlast`` is accepted, ``s_pts_tready`` stays low. Every bank then evicts all its valid accumulators (the flush), the pipelines empty and the window sends all its entries regardless of ``EMIT_LEVEL``. The last ``m_vox_*`` beat of the frame carries ``m_vox_tlast``. If the window is empty when the drain starts, the frame ends with one ``m_vox_*`` beat whose ``tkeep`` is zero and ``tlast`` is one. ``m_spl_*`` ends the frame the same way: its last beat carries ``m_spl_tlast``, or a beat with ``tkeep`` zero and ``tlast`` one is sent when the frame spilled nothing or when every spilled word had already been loaded into the ``m_spl_*`` output register as the drain began. ``s_pts_tready`` rises again only after both streams have sent their ``tlast`` beat, and ``last_emitted`` is then 0.

Every frame therefore produces exactly one ``tlast`` beat on each output stream, including a frame that holds only an empty beat with ``s_pts_tlast``.

From the accepted ``s_pts_tlast`` beat to ``m_vox_tlast`` the frame end takes about 150 cycles with few valid accumulators, and up to about 520 when all 1,024 are flushed and most of them spill (both outputs ready).

Throughput
----------

The block accepts a beat in every cycle while no back-pressure reaches the input. Each bank takes one update a cycle, less up to one cycle for each update that evicts, and four in every five cycles when every update evicts (evictions taken as they come, at most four a cycle). Points of one beat that share a bank, and evictions in a bank that has an update every cycle, therefore hold the input back. On scan-ordered input it sustains at least three points per cycle, measured as the points accepted divided by the cycles from the first accepted beat of the workload to the last, with both outputs always ready. The spill stream takes at most two voxels a cycle, so a frame that spills a share ``f`` of its voxels with ``p`` points a voxel is limited to ``2p/f`` points a cycle.

The testbench workload is a synthetic rotating scan: 32 beams with elevations spread evenly from -15 to +15 degrees, an azimuth step of 0.2 degrees (1,800 columns a turn), a range of 25 - 15 cos(2 azimuth) m, coordinates in units of 1 cm, points ordered by azimuth and then by beam, four to a beat, intensity (37 beam + 11 column) mod 256 and flags ``1 << (beam mod 8)``. The configuration has the origin at (-4096, -4096, -2048), a scale of 0x000A on every axis (about 25.6 cm voxels, 2.12 points a voxel) and every other register at its reset value. The run sends two frames of 512 columns (16,384 points each). Both output streams are always ready.

Registers
---------

Registers are 32 bits wide at word addresses. Configuration registers are shadows: a write changes only the shadow, and writing 1 to ``CONTROL.APPLY`` copies every shadow into the applied set. The applied set then moves into the core by a handshake. The core puts a new set in use at the next frame boundary (after both ``tlast`` beats of the current frame), or at once when it is between frames, in which case ``s_pts_tready`` is low for one cycle. A read of a configuration register returns its shadow. Bits not listed read as 0 and are ignored on write.

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - bits
     - reset
     - legal values
   * - 0x000
     - ``ID``
     - read
     - [7:0] ``WINDOW_DEPTH``, [15:8] ``REVISION``, [31:16] 0x5646
     -
     -
   * - 0x004
     - ``CONTROL``
     - write
     - [0] ``APPLY``
     - 0
     - reads as 0
   * - 0x008
     - ``STATUS``
     - read
     - [0] ``APPLY_BUSY``, [1] ``CORE_RESET``
     -
     -
   * - 0x010
     - ``ORIGIN_X``
     - read, write
     - [15:0] signed
     - 0
     - any
   * - 0x014
     - ``ORIGIN_Y``
     - read, write
     - [15:0] signed
     - 0
     - any
   * - 0x018
     - ``ORIGIN_Z``
     - read, write
     - [15:0] signed
     - 0
     - any
   * - 0x01C
     - ``SCALE_X``
     - read, write
     - [15:0] Q8.8
     - 0x0100
     - any
   * - 0x020
     - ``SCALE_Y``
     - read, write
     - [15:0] Q8.8
     - 0x0100
     - any
   * - 0x024
     - ``SCALE_Z``
     - read, write
     - [15:0] Q8.8
     - 0x0100
     - any
   * - 0x028
     - ``BOX_X``
     - read, write
     - [13:0] min, [29:16] max
     - min 0, max 0x3FFF
     - any
   * - 0x02C
     - ``BOX_Y``
     - read, write
     - [13:0] min, [29:16] max
     - min 0, max 0x3FFF
     - any
   * - 0x030
     - ``BOX_Z``
     - read, write
     - [13:0] min, [29:16] max
     - min 0, max 0x3FFF
     - any
   * - 0x034
     - ``MIN_COUNT``
     - read, write
     - [9:0]
     - 1
     - any
   * - 0x038
     - ``AGE``
     - read, write
     - [15:0] ``TICK``, [23:16] ``LIMIT``, [31] ``ENABLE``
     - tick 1,024, limit 200, disabled
     - ``TICK`` 64 or more, ``LIMIT`` 1 to 200
   * - 0x03C
     - ``EMIT_LEVEL``
     - read, write
     - [5:0]
     - ``WINDOW_DEPTH / 2``, rounded down
     - 4 to ``WINDOW_DEPTH - 4``
   * - 0x040
     - ``COUNT_POINTS``
     - read
     - present points accepted
     - 0
     -
   * - 0x044
     - ``COUNT_CLIPPED``
     - read
     - points clipped
     - 0
     -
   * - 0x048
     - ``COUNT_EMITTED``
     - read
     - voxels sent on ``m_vox_*``
     - 0
     -
   * - 0x04C
     - ``COUNT_SPILLED``
     - read
     - voxels sent on ``m_spl_*``
     - 0
     -
   * - 0x050
     - ``COUNT_DROPPED``
     - read
     - evictions dropped by ``MIN_COUNT``
     - 0
     -
   * - 0x054
     - ``COUNT_FRAMES``
     - read
     - ``m_vox_tlast`` beats sent
     - 0
     -

``REVISION`` is the function revision, by which software tells the functions apart. It reads 0 on releases 1.0 to 1.3 and 1 on releases 1.4 and 1.5, whose functions are the same at the ports and registers. A later metal fix on either base takes the next value. It behaves as the rest of ``ID`` in reset, during reset and on errors.

The six counters are 32 bits, wrap, and are cleared by a core reset. They are kept in the core and read through a snapshot. A read of ``COUNT_POINTS`` takes a new snapshot of all six counters by a handshake with the core, with ``apb_pready`` low until the snapshot has arrived, and returns its first value. The other five counter registers return the values of the last snapshot, so software reads ``COUNT_POINTS`` first. ``COUNT_POINTS``, ``COUNT_EMITTED``, ``COUNT_SPILLED`` and ``COUNT_FRAMES`` count at their ports, while ``COUNT_CLIPPED`` counts a point as it leaves the voxelizer lanes and ``COUNT_DROPPED`` a voxel as its bank drops it, so these two can trail the accepted beats while the outputs are held.

APB rules
---------

Every access takes at least two ``pclk`` cycles (setup and access phases). These cases end with ``apb_pslverr`` set and change nothing:

* an address that is not in the table,
* a write to a read-only register or a read of ``CONTROL``,
* a write of a value outside the legal range of its register (for example ``EMIT_LEVEL`` outside 4 to ``WINDOW_DEPTH - 4``, ``AGE.TICK`` below 64, ``AGE.LIMIT`` outside 1 to 200),
* a read of ``COUNT_POINTS`` while the core is in reset (it completes at once).

A write of ``CONTROL.APPLY`` while a handshake is in flight waits with ``apb_pready`` low until that handshake ends, and then takes the new shadows. ``STATUS.APPLY_BUSY`` is 1 from an accepted APPLY, or from a reload that the core asked for, until its handshake ends. Shadow writes never wait, except that an access which starts while the APB registers are still in reset waits until the reset ends and completes on the sixth or seventh ``pclk`` edge after ``presetn`` rises, or, for a read of ``COUNT_POINTS``, once its snapshot handshake ends.

Resets
------

``rst_n`` resets the core and ``presetn`` resets the APB registers. Each may fall and rise at any time. It is caught by two flip-flops with an asynchronous clear and then passes two more flip-flops of its own clock, so that every register of the domain sees the assertion and the release on the same edge. The domain's reset therefore falls just after the second or third edge of its clock after its reset pin falls, so its registers are first reset on the third or fourth edge, and it rises just after the fourth or fifth edge after the pin rises, so the fifth or sixth edge is the first on which they run. In each pair the later edge applies when the pin changes within a setup or recovery window of an edge. Each reset must stay low until at least 4 ``pclk`` edges and 24 ``clk`` edges have passed (about 23 ns at the nominal frequencies). A reset of one domain leaves the other domain running.

.. list-table::
   :header-rows: 1

   * - event
     - effect
   * - ``rst_n`` low
     - ``s_pts_tready``, ``m_vox_tvalid`` and ``m_spl_tvalid`` fall after the second or third ``clk`` edge, as the core enters reset, so no transfer completes while the core is in reset. Transfers on the edges before complete normally. Every accumulator, window entry, queue and counter of the core is cleared, and the current frame is lost.
   * - ``rst_n`` released
     - Every bank clears the split marks of its 128 sets, which takes about 130 cycles, and the core requests the applied set from the APB domain by the configuration handshake. ``s_pts_tready`` stays low until both are done and the set is in use. A frame then starts with ``last_emitted`` at 0.
   * - ``presetn`` low
     - ``apb_pready`` falls after the second or third ``pclk`` edge, as the APB registers enter reset. An access that completes on the edges before completes normally, and one still in flight then is lost. If the master still holds it when the reset ends, it is taken as an access that starts in the reset.
   * - ``presetn`` released
     - Shadows and the applied set return to their reset values. The core keeps the set it is using until the next ``APPLY``.

While the core is in reset, ``STATUS.CORE_RESET`` reads 1. No handshake then runs, so a write of ``APPLY`` never waits: it copies the shadows into the applied set and completes at once, as often as it is written, and the core loads the last applied set once its reset ends. An APPLY written during a core reset leaves ``STATUS.APPLY_BUSY`` at 0. ``STATUS.CORE_RESET`` follows the core's own reset through a synchronizer, two to four ``pclk`` cycles after ``rst_n`` at both ends, and the ``COUNT_POINTS`` error follows it. A read of ``COUNT_POINTS`` that is already waiting when the core reset is seen ends with ``apb_pslverr``. After an APB reset the five other counter registers read 0 until the next snapshot, and a core reset leaves them as they were.

Test modes
----------

In functional mode ``scan_en`` and ``scan_mode`` are 0. In shift mode both are 1, every register except the reset synchronizers forms part of one of nine scan chains, and ``clk`` and ``pclk`` run at 100 MHz. Chains 0 to 7 are on ``clk`` and chain 8 is on ``pclk``. A chain's output is the inverse of its last register's state, because the kit's scan flip-flop has only an inverted output.
