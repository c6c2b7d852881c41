Row-clamping ECO
================

The row-clamping revision is made on the signed-off base by ``eco/row_clamp.tcl`` in the ECO stage, then repaired in
``eco_repair`` and written out in ``eco_final``. The RTL change is ``eco/rtl.patch``. It was first made on run G for
release 1.0, and made again on run H for release 1.1 by the same patch and stages. Release 1.2 changes the patch and the
edit on the same run H. This record gives release 1.2 first, then release 1.1 on run H, the bill of run G, the three
designs that led to it, and the equivalence proofs.

Release 1.2 on run H
--------------------

Release 1.1 formed the valid-row count from ``job_data[63:50]`` in the cycle of the transfer, with a three-cycle path
from the ports, and needed ``HEIGHT`` written while no job waited. Release 1.2 forms it from registers inside the block
and lets ``HEIGHT`` be written at any time (interface document, section Row clamping). Three things are new in the
RTL: the window row is registered in every cycle, a job is held only once it has been at the port for a cycle
(``job_seen``, so its row has stood three cycles when the count is stored), and ``HEIGHT`` takes a write two cycles
late while job control holds no job (``height_quiet``, ``height_strobe``). The one path exception left is the three
cycles from the row and ``HEIGHT`` registers into the head of the ring, and an assertion in job control checks its
condition in every bench run.

The bill was counted by running the ECO stage on run H's routed database for each candidate, before the patch was
settled. Release 1.1's structure with 14 row registers added comes to 207 before any buffer (review finding M3), so
room had to be found:

.. list-table:: Candidates on run H
   :header-rows: 1

   * - candidate
     - cells
     - what limited it
   * - row registers at the job pins (SDFHx4), count beside the register file, a ring in place of the slot store,
       ``HEIGHT`` strobed one cycle late with the hold of acceptance decoded from the write
     - 168 in the stage
     - each row register missed hold by up to 57 ps at SS (the port's minimum input delay is zero, the clock leaves
       reach their registers from 255 to 288 ps and the port budgets count from 240 ps), so each needed a hold buffer;
       the hold from the write's decode to ``hold_valid`` missed setup by 92.2 ps over 216 um
   * - BUFx6f port buffers at the pins and the row registers beside the count, ``HEIGHT`` strobed two cycles late
       from registers beside the register file
     - 183
     - the strobe's path to ``hold_valid``, −29.4 ps
   * - the strobe's registers beside ``hold_valid``
     - 183 and 5 of the repair
     - the read data paths of the register file, +2.9 ps after the repair
   * - ``HEIGHT`` read back through the read data's last AND-OR cells, widened
     - 175 and 5
     - the head of the ring took the count whenever ``accept_q`` was high, also in states where ``rnd_start`` was
       low, which no run reaches; the equivalence tool left the proof open
   * - the head takes the count on ``accept_q`` alone, in the RTL and in the edit
     - 176 and 5 = 181
     -

Against release 1.1's 193, the room came from these groups:

.. list-table:: Bill on run H, release 1.1 and 1.2
   :header-rows: 1

   * - group
     - 1.1
     - 1.2
     - why
   * - ``HEIGHT``, its decode, read-back and error
     - 60
     - 51
     - eight of the 13 read data registers end in an AO21 or AO32 of the base, which becomes an AO221 or AO322 under its
       own name and takes ``HEIGHT``; the write decode is one OR3
   * - strobe pair, its inverter and the hold of acceptance (M1)
     -
     - 4
     -
   * - ``job_seen`` and the gate of ``hold_valid`` (M2)
     -
     - 4
     -
   * - window row registers (M3)
     -
     - 14
     -
   * - subtraction and limit to 0..15
     - 37
     - 36
     - the registers give the inverted row, so bit 13 needs no inverter
   * - port buffers of ``job_data[63:50]``, BUFx6f
     - 14
     - 14
     -
   * - slot decode and slot store
     - 44
     -
     - a slot's two rounds are four round starts apart, so a ring of four entries that turns at every round start
       needs no decode and no read multiplexer
   * - ring: 16 registers, 16 update cells and two of control
     -
     - 34
     -
   * - last-row multiplexer, stop logic, counter holds, row select
     - 27
     - 19
     - the multiplexer is gone
   * - repair: hold buffers
     - 7
     -
     - each new register joins its chain behind a register on its own clock leaf
   * - repair: slew buffers
     - 4
     - 5
     - the four count bits (185 um to the ring) and the strobe (13 loads, 250 um)
   * - total
     - 193
     - 181
     -

Seven inverters of the base were taken for inverted register outputs, and eight cells of the read data path changed
their master under their own names. The repair resized 5 drivers for slew and 20 cells for setup, 14 of them by
threshold voltage alone, to keep 10 ps of setup on the flow's extraction, because the read data paths came out at
+1.6 ps without that margin.

.. list-table:: Paths on the final database (own script, functional mode, the flow's extraction)
   :header-rows: 1

   * - path
     - run H
     - release 1.1
     - release 1.2
   * - bank address, setup at SS
     - +130.4 ps
     - +116.5 ps
     - +116.4 ps
   * - bank address, hold at FF
     - +49.6 ps
     - +57.9 ps
     - +58.2 ps
   * - count into the ring's head, three cycles, setup at SS
     -
     - port path
     - +383.7 ps from the row registers, +388.0 ps from ``HEIGHT``
   * - ``job_data[63:50]`` into the row registers, setup at SS
     -
     -
     - +148.4 ps
   * - strobe pair into ``hold_valid``, setup at SS
     -
     -
     - +291.7 ps
   * - strobe into ``HEIGHT``, setup at SS
     -
     -
     - +207.1 ps
   * - read data registers, setup at SS
     -
     -
     - +12.6 ps

The revision's final netlist is proved equal to the patched RTL by ``make equivalence-eco`` (EQUIVALENT, 101 s at 8
threads). The hints keep the cones of every unit whose RTL the patch leaves alone as the base synthesis built them
(``ECO_HINT_KEEP``, now read from ``eco/rtl.patch`` and the top level: ``u_apb``, ``u_apb_reset``, ``u_core_reset``,
``u_cost``, ``u_lanes``, ``u_ref_buffer``, ``u_select`` and ``u_src_buffer``), macro inputs among them, since the
patched RTL's synthesis rebuilt the source buffer's SRAM enables differently. The first layout's proof was
inconclusive after 14 minutes: its ring head took the count whenever ``accept_q`` was high, also with ``rnd_start``
low, where the RTL held the head, and no run reaches such a state. The RTL and the edit now load the head on
``accept_q`` alone, at the cost of one NOR2.

The own checks on the final database pass and fail on their bad cases: ``make check-eco`` (23 macros, the M8 and M9
grid and the clock tree as in the base, 47 new registers on base leaves and in chains), ``make check-layout-eco``,
``make check-clock-eco`` (SS 254.9 to 287.8 ps, skew 32.9 ps; FF 167.1 to 194.6 ps, skew 27.5 ps), ``make
scan-sim-eco`` (chains 2, 3, 5, 6, 7, 8, 12 and 13 grow by 5, 1, 1, 6, 3, 4, 13 and 14 registers, all 16 shift),
``make reset-sim-eco``, ``make gate-sim-eco`` (24 of 24 runs) and ``make clamp-mutants``.

The revision's whole sign-off run (``signoff run signoff/spce_eco.toml -j 8 --record``, commit ``84a5313``, sign-off
1.6d, 4,340 s):

.. code-block:: text

    PASS  equiv        6 of 6 items passed, 676 s
    PASS  frozen       6 of 6 items passed, 752 s
            note: clock_tree: frozen.except allows 47 changes
    PASS  electrical   13 of 13 items passed, 1095 s
    PASS  slack        36 of 36 items passed, 1105 s
    PASS  mutants      2 of 2 items passed, 3549 s
    PASS  rtl          7 of 7 items passed, 4326 s
    PASS  goals        4 of 4 items passed, 0 s
    SIGNOFF PASS spce_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

.. list-table:: Sign-off of the revision, release 1.1 and 1.2
   :header-rows: 1

   * - figure
     - release 1.1
     - release 1.2
   * - setup, func, SS / TT / FF
     - +7.6 / +107.4 / +155.1 ps
     - +13.6 / +111.7 / +157.9 ps
   * - setup, shift, SS / TT / FF
     - +334.0 / +455.5 / +522.1 ps
     - +333.8 / +455.3 / +522.0 ps
   * - hold, both modes, SS / TT / FF
     - +25.7 / +15.5 / +9.9 ps
     - +25.7 / +15.5 / +9.9 ps
   * - static IR drop, VDD and VSS
     - 1.37% and 1.66%
     - 1.37% and 1.66%
   * - clock skew, port-register skew, clock slew
     - 26.7, 18.4 and 43.4 ps
     - 26.7, 18.3 and 44.7 ps
   * - worst data slew (limit 320 ps)
     -
     - 319.1 ps at ``eco_height_next3/B1``, the strobe's wire to ``HEIGHT``'s update cells
   * - cells added, moved, resized
     - 193, 0
     - 181, 8, 26
   * - mutants, seed 0
     - 30 of 30, 18 of 20
     - 30 of 30, 19 of 20 (survivor 111, a busy counter's clock gate)
   * - coverage, lines and branches
     - 100% and 99.8%
     - 100% and 99.8%
   * - path exceptions, multicycle paths
     - 18, 8
     - 16, 5

The worst data slew passes by 0.9 ps. It is the strobe's net after its slew buffer, and it is left as it is in this
release.

``make check-views-eco`` on the sign-off run's extraction: 0 of 2,436 arcs more than 10 ps optimistic. The 14 inputs
``job_data[63:50]`` now have the budget of every job input and lie within 0.5 ps of sign-off (release 1.1: 1,360 ps
pessimistic); the worst arc of the job port is ``job_data[52]`` setup at SS, 0.5 ps optimistic.


Release 1.1 on run H
--------------------

Run H moved the register file to the south-east, beside the east band, and the units around the room for the change
stayed where they were. Before the stage ran, the bank address path and the bill were read again on run H's routed
database (``make report-paths``, the window address generator to the banks' ``addr_in`` pins):

.. list-table::
   :header-rows: 1

   * - figure
     - run G
     - run H
     - run H with the ECO
   * - bank address paths, setup at SS
     - +126.4 ps
     - +130.4 ps
     - +116.5 ps
   * - bank address paths, hold at FF
     - +52.9 ps
     - +49.6 ps
     - +57.9 ps

The change stage now writes its bill from the routed positions and stops above 200 cells, and the repair stage stops
when its buffers take the sum past 200. Its first run on run H stopped there:

.. code-block:: text

    eco: 183 cells added, 30 of them registers
    eco: net window_row0 spans 216.6 um over 3 pins
    eco: net last_n0 spans 184.7 um over 5 pins
    eco_repair: 30 cells of the repair, 213 added in all
    Error: eco_repair.tcl, 35 eco_repair: 213 cells added in all, more than the limit of 200

The 30 buffers went to three kinds of net. The 14 window-row nets from the job pins to the count beside the register
file are 220 um long on run H (130 um on run G), and a BUFx2 at each pin broke the slew limit. The four count bits run
185 um to the slot store in the room. And 12 went to base nets from the hand-off registers into the east band that the
closing stage had left over the slew limit, which sign-off's electrical check failed on the same layout (run record
"Placement regions and run H"). The closing stage now repairs slew on its extracted wires, and the port buffers are
BUFx6f, which cost no cell. Moving the slot decode into the room was tried as well and saved nothing (213 cells),
since its twelve nets then become three long base nets with the same buffers.

With those changes the repair needed 4 slew buffers, for the count bits. It left 7 scan inputs of new registers with
1.3 to 9 ps of hold at FF on the flow's extraction, because a new register joins its chain right behind a neighbour.
The repair's own hold step mended them only with 808 buffers, since it worked against the base's whole margin, so the
repair stage now puts one buffer at each end under the 10 ps margin.

.. list-table:: Bill on run H
   :header-rows: 1

   * - group
     - cells
     - where
   * - ``HEIGHT``, its decode, read-back and error
     - 60
     - beside the register file
   * - subtraction and limit to 0..15
     - 37
     - beside the register file
   * - port buffers of ``job_data[63:50]``, BUFx6f
     - 14
     - at the pins
   * - slot decode
     - 12
     - beside ``rnd_slot`` and ``accept_q``
   * - slot store, 16 registers and 16 update cells
     - 32
     - the room
   * - last-row mux, stop logic, counter holds, row select
     - 27
     - the room
   * - repair: slew (4) and hold (7)
     - 11
     -
   * - total
     - 193
     -

Eight inverters of the base were taken for inverted register outputs (run G: seven, and a new one for ``slot1``). The
change stage found the room by its blockages, since run H keeps it by hard blockages between the taps, and it and the
check of the revision find every base object by name or pin, as before.

The address path before the change (run G)
------------------------------------------

The plan put the clamp on the bank read-address path, with its compare made a cycle ahead if that path had little
slack. In run G the window address generator reaches the address pins of the 16 window macros with these slacks
(own script, one corner a session, sign-off's constraints, the final SPEF):

.. list-table::
   :header-rows: 1

   * - pins
     - setup at SS
     - hold at FF
   * - line bits (``addr_in[2:0]``)
     - +113.5 ps
     - +35.0 ps
   * - all seven bits
     - +103.4 ps
     - +35.0 ps

A mux of about 50 ps would have fitted. The design below needs none: the counters stop instead, and the address path
keeps its cells (after the ECO: +113.7 ps and +34.8 ps on the line bits).

Designs tried (run G)
---------------------

Review finding E1 counted 193 to 221 cells for the counts kept in the window address generator, before any repair.
Each design below forms the count in job control and counts its cells from the routed positions.

.. list-table::
   :header-rows: 1

   * - design
     - cells
     - worst slack
     - what limited it
   * - window row registered, count stored at acceptance, clamp mux on the line address
     - 199
     - −1229 ps
     - the 13-bit subtraction in one cycle: 12 full adders at 60 to 100 ps each after a 175 ps clock-to-output
   * - count from the port in the transfer cycle, two cycles, passed on to the round start
     - 187
     - −929 ps
     - the pass-on into the window counters at the round start, over 400 um of wire from the west pins
   * - count from the port, three cycles into the slot store only, counters stop from step 1
     - 182 + 15
     - met after the repair
     - 15 buffers of the repair for slew and hold, within 200

In the last design the window address generator never needs a count in the cycle of a round start: row 0 is always
valid, the counters load their start values then, and a round whose last valid row is 0 is stopped at step 1 with its
row select forced to row 0. So the count goes only into the slot store, three cycles after the word reached the port,
and ``rnd_slot`` reaches the counters two cycles after it changes. Both multicycle paths are in ``eco/row_clamp.sdc``
with their reasons, and assertions in job control check the conditions in every bench run.

The bill (run G)
----------------

.. list-table::
   :header-rows: 1

   * - group
     - cells
     - where
   * - HEIGHT: 13 registers, 13 update cells, 7 inverters
     - 33
     - beside the register file
   * - HEIGHT decode (7), read-back (19), error (1)
     - 27
     - beside the register file
   * - subtraction (23) and limit to 0..15 (14)
     - 37
     - beside the register file
   * - port buffers of ``job_data[63:50]``
     - 14
     - at the pins
   * - slot decode
     - 12
     - beside ``rnd_slot`` and ``accept_q``
   * - slot store: 16 registers, 16 update cells
     - 32
     - the room beside the window address generator
   * - last-row mux (8), stop logic with its register (11), counter holds (5), row select (2), an inverter (1)
     - 27
     - the room
   * - buffers of the repair, for slew (6) and hold (9)
     - 15
     -
   * - total
     - 197
     -

Where the base already had an inverter on a register's output, the change took it rather than a new one. The new
registers are 13 of ``HEIGHT``, 16 of the slot store and the stop flag. Each joined the nearest ungated leaf whose
registers the routed tree reaches within 20 ps before the mean arrival, at most two on a leaf, and went into the scan
chain of the nearest register on ``clk``, right behind it, once the new cells had their legal places.

Placement took three tries. The legaliser of a routed layout takes no site under another net's wire, so the first
tries scattered the new cells up to 69 um from their targets, until the base kept M2 clear over the room and the room's
cells joined the group of the window address generator's region, which admits only its members. With ``HEIGHT`` and
the count in the room, 13 long ``HEIGHT`` nets and 14 port nets broke the slew limit (27 buffers, 214 cells); with them
beside the register file only the count's four bits and the port nets are long, and the repair needed 6 buffers for
slew and 9 for hold. The register file's surroundings are full, so the legaliser put those cells up to 50 um from their
target.

Timing and clock (run G)
------------------------

``eco_repair`` sized 6 cells for slew and others for setup, added the 15 buffers, and left no setup or hold miss on the
routed wires.

.. list-table::
   :header-rows: 1

   * - figure
     - run G
     - run G with the ECO
   * - clock insertion at SS (``make check-clock``, ``make check-clock-eco``)
     - 254.6 to 297.7 ps, skew 43.1 ps
     - 254.9 to 298.0 ps, skew 43.1 ps
   * - clock insertion at FF
     - 163.0 to 207.0 ps, skew 43.9 ps
     - 163.2 to 207.2 ps, skew 44.0 ps
   * - scan chains (``make scan-sim``, ``make scan-sim-eco``)
     - 15 x 1,514 to 1,515 on clk, 76 on pclk; 4, 9 and 14 invert
     - chains 9, 10 and 11 grow by 8, 14 and 8 registers; the same inversions; all 16 shift
   * - bank address paths, setup at SS and hold at FF
     - +113.5 ps and +35.0 ps (line bits)
     - +113.7 ps and +34.8 ps (line bits)

Own checks on the ECO database, each failing on its bad case: ``make check-eco`` (23 macros, 1,845 shapes and vias of
the M8 and M9 grid and 1,286 clock buffers and gates as in the base; 30 new registers, all on base leaves and in
chains), ``make check-clock-eco``, ``make scan-sim-eco`` and ``make reset-sim-eco`` (the netlist and the patched RTL).

Equivalence
-----------

The change is proved by three runs:

.. list-table::
   :header-rows: 1

   * - what is compared
     - run
     - result
   * - the ECO's final netlist against the patched RTL
     - the equivalence tool (``make equivalence-eco``), with hints made from both syntheses (below)
     - EQUIVALENT, 97 s at 8 threads, on release 1.0's revision layout, and EQUIVALENT on the revision on run H, with
       the same hints and ``ECO_HINT_KEEP``
   * - the ECO's final netlist against its gate-level reference: the base synthesis netlist with the logic section of
       ``eco/row_clamp.tcl`` applied (``make eco-reference``, ``eco/row_clamp_netlist.tcl``; 182 cells, the 30
       registers as plain flip-flops on the clock port)
     - sign-off's ``equiv`` on ``signoff/spce_eco.toml``, register by register, an undecided point failing
     - 6 of 6 items, 103 s in the first run (``--only equiv``)
   * - the ECO's final netlist against the patched RTL
     - sign-off's ``rtl`` on ``signoff/spce_eco.toml``: proof, and random cycles where it is incomplete
     - see the sign-off run below

The reference was needed because sign-off's ``equiv`` with the patched RTL's own synthesis as its synthesized netlist
left 198 of 22,819 registers undecided, all in the cost unit (``loss_9``, ``ratio_7``, ``diff_square_3``): the two
syntheses build the cost unit's multipliers and squares differently, and the check's SAT budget does not bridge them.
The reference keeps the base synthesis's structure, which the ECO's layout inherits.

The equivalence tool is guided from the RTL to a netlist by the middle netlists of its synthesis's inner stages and
by their ladder, the fate of each register. Neither synthesis's stages fit the ECO's netlist. The runs that showed why
(job files as ``make equivalence-eco`` writes them, but at 7 threads and a budget of 2,700 s):

.. list-table::
   :header-rows: 1

   * - netlist
     - hints
     - result
   * - the ECO's final netlist
     - the base synthesis's stages, with the 30 new registers added to its ladder
     - INCONCLUSIVE after 902 s: the hints left 47,676 points open (the base's stages lack the change), and no relation
       between the registers was found
   * - the reference
     - the same
     - INCONCLUSIVE after 2,687 s: the hints left the same 47,676 points open, and 430 points stayed undecided, the
       first in lane 0's accumulator
   * - the ECO's final netlist
     - the patched RTL's synthesis's stages, with the base's instance names for ``row_in_line`` (which the patched
       RTL gives an enable, so that its synthesis names it ``$_DFFE_PP_``)
     - INCONCLUSIVE after 1,995 s: the hints left only 52 points open, all in ``u_cost.loss_9``, the loss product that
       the two syntheses build differently
   * - the ECO's final netlist
     - both stage folders at once
     - INCONCLUSIVE after 874 s: the middle netlists were refused (a name given twice), and the ladder alone left
       47,676 points open
   * - the ECO's final netlist
     - the patched RTL's synthesis's stage folder with its three middle netlists replaced as below
     - INCONCLUSIVE after 2,024 s, with the same 52 points open as with that folder unchanged: the ladder also uses
       the other stages that it lists (``read.v`` to ``sized.v``, the patched synthesis's) where they are present, as
       the report's list of stages left out shows where they are not
   * - the ECO's final netlist
     - the three middle netlists as below, with ``hints.lec`` and the ladder only
     - EQUIVALENT in 81 s

``tools/eco_hints.py`` writes those hints. For each middle netlist that ``hints.lec`` names (``cells``, ``adders``,
``mapped``) it reads both syntheses' netlist bit by bit, hashes the logic cone of every register input, macro input and
output port, and takes the base's netlist with the cones that differ replaced by the patched synthesis's, except for
the registers of the units that the change leaves alone and whose arithmetic the two syntheses build differently
(``ECO_HINT_KEEP``: ``u_lanes``, ``u_cost``, ``u_src_buffer``), which keep the base's. In the ``mapped`` netlist that
takes 288 register inputs (data, enable and clock pins) of 227 registers, 30 of them new: 141 inputs in the register
file, 70 in the APB bridge, 48 in job control, 11 each in the window address generator and the selector, and 7 in the
reference buffer (``build/spce/equivalence_eco/hints.log``). The ladder is the
patched synthesis's, with the base's instance names for the registers that the base has. The tool believes nothing in
the hints, so a wrong splice can only leave the proof open.

An ECO netlist with one wrong connection, bit 0 of the read data taking bit 2 of ``HEIGHT`` (``eco_rdata0``), was
run with the same hints and job (7 threads): INCONCLUSIVE (exit 2) after 891 s. The hints left one point open,
``u_regs.apb_rdata[0]``, the register that the wrong connection feeds, and the search found no relation; the tool gave
no counterexample. ``make equivalence-eco`` fails on such a netlist, since only exit 0 passes. An earlier ECO netlist
with the core reset's polarity taken the wrong way round was found NOT-EQUIVALENT in 9 minutes, at a window macro's
address. The testbench runs ``apb``, ``clamp``
and ``reset_core`` passed on the ECO's netlist in the simulator, four-state and with the kit's cell models, and
sign-off's ``gatesim`` runs all 12 runs on the reference and on the final netlist.

Sign-off of the revision on run H
---------------------------------

A whole ``signoff run signoff/spce_eco.toml -j 8 --record`` on the revision's final layout on run H (1 h 18 min) gave
SIGNOFF PASS, its figures recorded in ``runs/signoff.csv`` under ``spce_eco``:

.. code-block:: text

    PASS  frozen       6 of 6 items passed, 902 s
            note: clock_tree: frozen.except allows 30 changes
    PASS  slack        36 of 36 items passed, 1445 s
    PASS  ir           2 of 2 items passed, 3196 s
    PASS  drc          3 of 3 items passed, 3364 s
    PASS  mutants      2 of 2 items passed, 3525 s
    PASS  goals        4 of 4 items passed, 0 s
    SIGNOFF PASS spce_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - figure
     - run H
     - run H with the ECO
   * - setup, func, SS / TT / FF
     - +10.4 / +116.9 / +154.9 ps
     - +7.6 / +107.4 / +155.1 ps
   * - hold, func, SS / TT / FF
     - +25.7 / +15.5 / +9.9 ps
     - +25.7 / +15.5 / +9.9 ps
   * - setup, shift, SS / TT / FF
     - +334.1 / +455.5 / +522.1 ps
     - +334.0 / +455.5 / +522.1 ps
   * - IR drop, VDD and VSS
     - 1.39% and 1.67%
     - 1.37% (8.65 mV) and 1.66% (10.5 mV)
   * - power on the workload
     - 225.8 mW, 151.8 of it in the SRAMs
     - 225.3 mW, 151.8 of it in the SRAMs
   * - cells: synthesized, placed
     - 116,911; 135,316
     - 117,093 (the reference); 135,509
   * - clock skew, clock slew, port skew at SS (sign-off)
     - 26.7 ps, 31.3 ps, 18.5 ps
     - 26.7 ps, 43.4 ps, 18.4 ps
   * - wire length, router violations
     - 886,025 um, 0
     - 894,285 um, 0
   * - DRC
     - 0 on 108 of 540 windows, and on another 108 drawn with seed 7
     - 0 on 108 of 540 windows, and on another 108 drawn with seed 7 (``PASS drc 3 of 3 items passed, 1106 s``)
   * - coverage, mutants
     - 100% and 99.8%; 30 of 30 and 18 of 20
     - 100% and 99.8% (557 of 558 branches); 30 of 30 and 18 of 20

Disturbance, from sign-off's ``frozen`` and ``goals`` figures: 193 cells added and none moved. The worst setup path at
SS is now the change's own, from ``u_job_ctrl.rnd_slot[1]`` through the slot decode to the slot store in the room,
100 um away (+7.6 ps). The own checks on the revision passed, each failing on its bad case: ``make check-eco``,
``make check-layout-eco`` (the regions as in the base, hold +10.2 ps at FF on the flow's extraction),
``make check-clock-eco`` (254.9 to 287.7 ps and 32.8 ps of skew at SS, 27.5 ps at FF), ``make scan-sim-eco`` (chains
7, 8 and 11 grow by 16, 1 and 13), ``make reset-sim-eco``, ``make gate-sim-eco``, ``make equivalence-eco``
(EQUIVALENT) and ``make check-views-eco`` (every arc within 1.3 ps of sign-off or pessimistic, apart from the
one-cycle timing of ``job_data[63:50]``).


Sign-off of the revision (run G)
--------------------------------

A whole ``signoff run signoff/spce_eco.toml -j 8 --record`` on the revision's final layout (the ECO of run G, with the
configuration of commit ``911f814``; 66 minutes) gave SIGNOFF PASS, its figures recorded in ``runs/signoff.csv``
under ``spce_eco``:

.. code-block:: text

    PASS  frozen       6 of 6 items passed, 744 s
            note: clock_tree: frozen.except allows 30 changes
    PASS  equiv        6 of 6 items passed, 759 s
    PASS  slack        36 of 36 items passed, 1078 s
    PASS  ir           2 of 2 items passed, 2106 s
    PASS  gatesim      24 of 24 items passed, 2132 s
    PASS  drc          3 of 3 items passed, 2822 s
    PASS  mutants      2 of 2 items passed, 3114 s
    PASS  clocks       16 of 16 items passed, 3491 s
    PASS  rtl          7 of 7 items passed, 3967 s
            note: not a full proof: 1276 of 72284 compare points rest on 20000 random cycles (u_cost.carry_8, ...)
    PASS  goals        4 of 4 items passed, 0 s
    N/A   record       17 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS spce_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - figure
     - run G
     - run G with the ECO
   * - setup, func, SS / TT / FF
     - +20.2 / +129.2 / +166.6 ps
     - +20.4 / +123.6 / +166.7 ps
   * - hold, func, SS / TT / FF
     - +27.4 / +16.2 / +7.7 ps
     - +27.7 / +16.2 / +7.7 ps
   * - setup, shift, SS / TT / FF
     - +383.8 / +489.6 / +544.9 ps
     - +377.1 / +485.6 / +542.2 ps
   * - IR drop, VDD and VSS
     - 1.57% and 1.78%
     - 1.55% (9.75 mV) and 1.77% (11.2 mV), in the bank channels
   * - power on the workload
     - 225.8 mW, 151.9 of it in the SRAMs
     - 225.3 mW, 151.9 of it in the SRAMs
   * - cells: synthesized, placed
     - 116,911; 132,919
     - 117,093 (the reference); 133,116
   * - clock slew, port skew at SS (sign-off)
     - 37.8 ps, 17.8 ps
     - 41.1 ps (at ``u_job_ctrl.store_last_row[3][2]``), 17.8 ps
   * - wire length, router violations
     - 861,293 um, 0
     - 871,418 um, 0
   * - DRC
     - 0 on 108 of 540 windows
     - 0 on 108 of 540 windows
   * - coverage, mutants
     - 100% and 99.8%; 30 of 30 and 18 of 20
     - 100% and 99.8% (557 of 558 branches); 30 of 30 and 18 of 20

Disturbance, from sign-off's ``frozen`` figures: 197 cells added, none removed, 7 resized, 13 moved, 499 nets rerouted.
The 13 moved cells are base cells shifted by one or two sites (54 to 108 nm) where the repair's sizing needed room:
ten beside the register file on the south edge (three of its registers and a hold buffer among them), and three at
160 to 168 um in the north (two AO32 cells and a hold buffer). The ECO stage itself moved none, since it locks every
base cell around its legalisation.
