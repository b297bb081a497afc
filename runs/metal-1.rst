Metal-only ECO 1: release 1.2 on the routed 1.1 top
====================================================

The change request of release 1.2 (Quintet-BFE release 1.2) was taken onto
the routed top of release 1.1 through its spare cells. Three patches decided
the patch script's metal-only mode. The first was refused from its routes
alone. The other two were laid out by the metal stages (scratch routing of
the touched nets on M2 to M4 with every other net held) and timed by the
flow's own timing stage in the func mode, one corner a session, on
extracted parasitics.

Before the patch, three endpoints differ from the resynthesized RTL: bits 0,
1 and 2 of the reason field of the dispatch register (disp_body[17] to
disp_body[19]). Which headers are dropped does not change, so no other
endpoint differs.

Run metal-1: the mask on the BSL_MISMATCH cause net
---------------------------------------------------

With the spares' masters alone, the script first found a rewire of one pin
(the 1.1 ECO's AO32 for reason bit 1 takes NO_BOS's register output in
place of TTL_EXPIRED's) and an AND of the BSL_MISMATCH cause net (_12510_)
with the F2 version flag, a NAND2 and an inverter, for bits 0 and 2. Both
nets run on M5 to M7 in the 1.1 layout (_12510_ carries the cause 45 um from
the lookup's block compare to the dispatch logic), so rerouting them would
change those masks. The patch script was given the 1.1 DEF, and a net with a
wire or via on M5 or above may since neither gain nor lose a pin.

Run metal-2: the mask behind the block compare
----------------------------------------------

The next patch put an OR with the version flag behind one of the three
inputs of the cause's AND3 (net2853, from the block compare of slices 6 and
7), a NOR2 and an inverter in the spare cluster at (17, 92) um. It routed
clean below M5, with 7 nets rerouted, and missed setup at SS:

::

    final  func  SS     -25.3     -204.7      29.3        0.0

    1    5.7  107.6   74.0  491.4 ^ remap2852/Y (OAI22x1_ASAP7_75t_R)
    1    0.9   37.4   45.5  536.9 v spare_5_nor2_5/Y (NOR2x1_ASAP7_75t_R)
    1    5.1   81.7   51.5  588.4 ^ spare_5_inv_0/Y (INVx1_ASAP7_75t_R)
    ...
                           -25.3   slack (VIOLATED)   u_frontend.u_dispatch.disp_body[280]$_DFF_P_/D

The BSL_MISMATCH cause also decides the drop, so it feeds 15 loads and the
dispatch register's bitstring, and the whole cone had 89 to 114 ps of setup
slack. The two spare gates and their 25 um wires each way took 140 ps. Every
net that masks the cause for all its loads lies on that cone, and so does
any place where a two-input gate mends both bits.

The fix gives the script the base's setup slack at each net (the slack
stage, func mode at SS), and looks for gates on a single gate input and at a
register input as well as on a net. A place counts only if the path through
it has 150 ps, what two spare gates and their wires took here. For a gate
input, the slack is that of the gate's output, since only the path through
that pin slows.

Run metal-3: gates at the reason bits
-------------------------------------

The patch that was kept:

- eco_cell_7/A3 (the AO32 of reason bit 1) moves from TTL_EXPIRED's register
  output to NO_BOS's: a rewire, no gate.
- Bit 2: input A of its AND5 (_19354_) goes behind an OR of the inverted
  BSL_MISMATCH cause and the version flag (NOR2 spare_5_nor2_5 and INVx1
  spare_5_inv_0). The AND5's output has 346 ps of slack.
- Bit 0: its register input goes behind an AO22 (spare_3_ao22_8) of the old
  input and the NOR2's output, or of NO_BOS and the header slot. The old
  input has 280 ps.

It routed clean with 12 nets rerouted and timed as release 1.1:

::

    final  func  SS      45.5        0.0      29.3        0.0
    final  func  FF     217.8        0.0       8.1        0.0
    final  shift SS     489.6        0.0      29.3        0.0
    final  shift FF     695.6        0.0       8.1        0.0

The worst path through each used spare (make metal-timing) has +168.6 ps of
setup at SS and +78.1 ps of hold at FF. Flat timing (make metal-own-checks)
gives +45.5 ps setup at SS and +8.1 ps hold at FF in func, and +489.6 and
+8.1 ps in shift.

Not checked here: the first patch was not laid out, the second was not
taken to sign-off, and no
patch with an SDFHx1 spare was tried, since the change needs no register.
