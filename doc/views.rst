.. ------------------------------------------------------------------
.. views.rst : Tanaro-CLS hand-off views
.. ------------------------------------------------------------------

=========================
Tanaro-CLS Hand-off Views
=========================

The views describe one instance of ``tanaro_cls``, a flat block on ASAP7
with the seven-metal stack (M1 to M7), as routed and extracted in the
hand-off database. ``make views`` writes them from that database
(``final/``) into the run folder's ``views/``, and this note is copied
there as ``README.rst``.

1. Files
========

The following table lists the files in ``views/``. Each timing model and
each SDC covers one mode at one corner: ``func`` is the functional mode
and ``shift`` the scan shift mode (100 MHz, ``scan_en`` high), and the
corners are SS, TT and FF.

=================================  ==============================================================
File                               Content
=================================  ==============================================================
``tanaro_cls.gds``                 layout, standard cells included, SRAMs as empty cells
``asap7_7m.lyt``                   KLayout technology of the seven-metal stack, with its layer map
``tanaro_cls.layermap``            the block's stream layers as text; the cells keep the kit's own
``tanaro_cls.v``                   netlist without taps, fill and decap cells
``tanaro_cls_physical.v``          netlist with every cell and the supply pins, for LVS
``tanaro_cls.lef``                 abstract: pins, blockages and the block's own M7 shapes
``tanaro_cls.spef``                parasitics; one extraction corner serves SS, TT and FF
``tanaro_cls_MODE_CORNER.lib``     Liberty timing model
``tanaro_cls_MODE_CORNER.sdc``     constraints as the sign-off timed the block, standing alone
``stack.tcl``                      the script that derives the seven-metal stack from the kit
=================================  ==============================================================

2. Abstract
===========

Every layer from M1 to M6 is blocked over the whole outline. On M7 the
supply straps are ``VDD`` and ``VSS`` pin shapes, and the block's own
M7 shapes (straps and signal wires) are obstructions of their exact
size, so the tracks between them stay open. Tracks 0 to 3 of every 12 on M7, counted from the
outline's lower-left corner (track 0 at x = 0.016 um, pitch 0.064 um),
are reserved for top-level routing, and no shape of the abstract comes
within the M7 spacing of their wires. Signal pins are on M4 and M5.

3. Timing models
================

The models are written by OpenSTA's ``write_timing_model`` from the
routed database and its SPEF, one corner in each session. Each input
arc is a scalar setup or hold value against its clock pin, and each
output arc a clock-to-output table over the output load. The values
include the block's 5% on-chip variation (10% on the SRAMs) and its
clock tree, but no clock uncertainty, no input driver and no port
budget, which the chip applies. Note the following:

- The chip must not derate the model's arcs again.
- An output arc holds the longest path to the pin. The shortest path is
  not in the model, so the chip's hold check at a block output must
  rest on the output hold budget of the SDC, which the block meets.
- In the functional mode the scan ports have no arcs (``scan_in`` is
  held low and ``scan_out`` is gated by ``scan_en``). In the shift mode
  only the paths that stay live with ``scan_en`` high have arcs.

4. Constraints
==============

The committed SDC counts each port budget from the mean clock arrival
at the block's registers, through a helper of the sign-off installation.
In the hand-off SDC that arrival is resolved for this layout and corner:
the clock arrival at the register nearest the mean is added to each
input budget and taken from each output budget, late for setup and
early for hold, and the reference register and its arrivals are given
in a comment. Nothing else is changed, and the SDC sources no file.

5. Stack script
===============

``stack.tcl`` runs on its own in OpenROAD against an installed ASAP7
platform:

::

    KIT_DIR=/path/to/asap7 PLATFORM7_DIR=out openroad -no_init -exit stack.tcl

It removes V7, M8, V8 and M9, and with them V9 and the pad layer that
connect only to M9, from the technology LEF (with every via and via rule
that uses them), the RC settings, the routing tracks, the extraction
rules and the KLayout layer map. It keeps M1 to M7, V0 to V6 and every
other layer as the kit defines them, and it adds nothing, so the kit's
DRC and LVS decks apply unchanged. The standard-cell and SRAM abstracts
are used as shipped, after a check that they have no geometry above M7.
The stack script also writes per-corner copies of the SRAM timing views
and sequential views whose clock gates pass the clock with ``SE`` high.
