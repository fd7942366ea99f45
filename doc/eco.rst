Metal-only change of release 1.2
================================

Release 1.2 adds STREAM_CAUSE (0x054) and moves ID's revision field to 0x02 (:doc:`interface`)
without touching the base layers of release 1.1. Every cell keeps its master and its place, fill
included. The new logic is built from the spare cells that release 1.1 placed, and only the
routing layers change. This page is the plan of that change. The results are in runs/eco.rst.

The block's layout in releases 1.2 to 1.4 is this change. Since release 1.5 the block is laid out
by the whole flow, and the change runs only in a checkout of release 1.4's commit 5bc0727: its
``make base`` and its ECO stage, as ``make released`` runs them there. The change's files lie
together in ``eco/release_1v2/``, unchanged from that commit, where they sit at the paths given
here:

=======================  ============================  ======================================
file                     path at commit 5bc0727        what it is
=======================  ============================  ======================================
eco_stream_cause.v       flow/eco_stream_cause.v       the change in spare cell kinds
eco_patch.py             flow/eco_patch.py             maps the change onto the spares
eco_metal.tcl            flow/eco_metal.tcl            the ECO stage
eco_picture.tcl          scripts/eco_picture.tcl       picture of the nets routed again
base_release_1v1.sha256  flow/base_release_1v1.sha256  release 1.1's hashes for ``make base``
=======================  ============================  ======================================

No make target, CI step or sign-off configuration of this checkout reads them. Wherever this page
says "the build", ``make base``, "the ECO stage" or "the sign-off configuration", it means those of
commit 5bc0727.

Two revisions
-------------

The RTL of that commit carries both designs. The parameter ``REVISION`` of ``tfm_engine`` is 2 by
default and gives release 1.2. ``REVISION = 1`` removes STREAM_CAUSE and reads 0x01 in ID, and
synthesizes to exactly the netlist of release 1.1, because the new logic sits in generate branches
and in one ``if`` that the parameter removes at elaboration. The build takes release 1.1 through the
whole flow in ``build/base`` (``make base``), and the metal change starts from that final database.
``make base`` fails unless the rebuilt synthesis, final DEF and final netlist have the SHA-256
hashes of release 1.1's own build (base_release_1v1.sha256), so a base that drifted from the
released layout cannot be taken for it. The release 1.1 scripts are used unchanged, with the
revision as their one new setting.

RTL of the change
-----------------

The capture already judges each counted beat against the three framing rules and ORs them into
``misplaced``. It now also gives the rules apart, each ANDed with ``misplaced``, as the 3-bit
``stream_cause_set``. This is combinational and reaches the register file in the same cycle, so
no capture register is added.

The register file holds ``stream_cause`` (3 registers on ``clk``, reset by the core reset)::

    if (rst)                                         stream_cause <= 0
    else if (write_strobe && access_addr == 0x054)   stream_cause <= stream_cause_set
    else                                             stream_cause <= stream_cause | stream_cause_set

The read multiplexer returns ``{29'd0, stream_cause}`` at 0x054, and ID reads 0x54464D02.

Gates of the change
-------------------

The change is written at gate level in the spare cells' kinds (NAND2x1, NOR2x1, INVx1, AO22x1,
DFFHQNx1) in eco_stream_cause.v, with its inputs taken from nets that release 1.1 already
has. The ECO stage checks each such net's function on the base netlist before it uses it, and
stops if one differs.

=================  ===============================================================================
net of 1.1         function
=================  ===============================================================================
``mp``             D of ``u_capture.stream_error``: ``~rst & misplaced``
``beat_user_n``    QN of ``u_capture.beat_user``
``hunting_n``      QN of ``u_capture.hunting``
``beat_last_n``    QN of ``u_capture.beat_last``
``last_index``     ``&beat_count[10:0]`` in the capture, and its complement
``read_go``        ``pending & ~access_write & ~rst`` in the register file
``write_go``       ``pending & access_write``
``outer_54``       ``access_addr[11:8] == 0 && access_addr[3:0] == 4``
``addr6``          ``access_addr[6]``
``addr7``          ``access_addr[7]``
``not_addr54``     ``access_addr[5:4] != 1``
``not_id``         ``access_addr != 0``
``rst``            the core reset, from its buffer tree
``scan_en``        a leaf of the scan enable tree with room under the fanout limit of 24
``ack_d0_old``     D of ``u_regs.ack_rdata[0]``, and likewise for bits 1 and 2
=================  ===============================================================================

The address decode of 0x054 is ``outer_54 & addr6 & ~addr7 & ~not_addr54``.

Per bit ``i`` of STREAM_CAUSE, with ``set_i`` made next to the capture and ``keep`` next to the
register file:

* ``set_i = mp & rule_i``, with ``rule_0 = beat_user & ~hunting``,
  ``rule_1 = beat_last & ~last_index`` and ``rule_2 = ~beat_last & last_index``.
* ``keep = ~rst & ~(write_go & address is 0x054)``.
* next state ``set_i | stream_cause_i & keep``, through a scan multiplexer (AO22 with
  ``scan_en`` and its inverse) into a spare DFFHQNx1.
* read data: ``ack_rdata[i]`` takes ``read_go & address is 0x054 & stream_cause_i`` ORed into its
  old next state. ``ack_rdata[0]`` also loses, and ``ack_rdata[1]`` gains, ``read_go & address
  is 0``, which moves ID's revision from 0x01 to 0x02. The D pins of those three registers move
  from their old nets to the patched ones, and the old nets become inputs of the patch.

The patch has 45 gates and 3 flops. Each gate takes the nearest free spare of its kind to the
pins that it connects. Each cluster has one AO22, so each flop goes to its own cluster.

Scan
----

Each used spare flop gets its scan multiplexer from the spares and joins the nearest core chain:
the link from a register's QN to the next register's SI that its place lengthens least is cut,
the multiplexer reads the old link, and the spare flop's QN drives the next register's SI. The
chain stays as long as before plus one, and the flop's inversion adds to the chain's count. The
chain lengths that the scan shift check expects come from the ECO stage's log.

Routing and what stays
----------------------

The ECO stage (eco_metal.tcl) reads release 1.1's final database, makes the connections,
removes the wires of every net whose pins changed, and routes those nets again incrementally,
global route first and the detailed router after. No cell is added, moved, resized or removed.
Timing repair, if the new paths need any, uses other spares or wiring only. The stage then writes
the final database, DEF, netlist and parasitics as the final stage does, and the GDS and views
follow as for any layout.

The sign-off configuration signs off the changed layout with a ``[frozen]`` table that starts from
release 1.1's final DEF and keeps ports, base layers, pins, pin order, outline and clock tree.
``equiv`` compares the final netlist with the 1.2 RTL's synthesis, and ``rtl`` with the 1.2 RTL.
runs/eco.rst lists the spares used, the nets rerouted, the new paths' timing at both corners, and
the GDS layers that differ from release 1.1's, from scripts/gds_compare.py.
