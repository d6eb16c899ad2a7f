Slice synthesis, first full RTL
===============================

The slice was synthesized hierarchically by ORFS at the slow corner (``CORNER = WC``) with flops on RVT
from their own library and logic free to take LVT and SLVT. Following the flow notes for ASAP7 at this
size, the full-adder map was left empty, ``synth`` ran with ``-noabc`` and the ABC speed script mapped the
whole cones. ``DFFHQx4`` was barred on make's command line, so every flop is a ``DFFHQNx1`` with a scan twin.

============================================  ==========
Figure                                        Value
============================================  ==========
Instances, ABC buffers included               27,933
Logic cells without buffers and ties          22,350
Flops (all on ``clk``)                        3,110
Clock gates (``ICGx1`` from ``dpe_icg``)      71
Standard-cell area                            3,250 um2
SLVT share                                    16.7%
WNS at synthesis, no wires                    -126 ps
============================================  ==========

The cell count is close to the planned 24,000. The 3,110 flops need at least seven chains of 500, so the
ten slice chains carry 311 flops each.

The worst paths already miss before placement, and all of them start at the ``out_ready`` port::

  550.0  550.0 ^ input external delay
           552.1 ^ out_ready (in)
           575.5 v u_drain/_2735_/Y (NOR2x1_ASAP7_75t_R)
           ...
           892.1 v u_copy/_33846_/Y (OR4x1_ASAP7_75t_SL)
           914.8 ^ u_window/_14_/Y (NAND2x2_ASAP7_75t_SL)
           ...
          1239.3 ^ u_parse/queue_count[0]$_SDFF_PN0_/D (DFFHQNx1_ASAP7_75t_R)
          -126.4   slack (VIOLATED)

``out_ready`` is used unregistered as the stall of the drain, the copy engine, the window read enable and
the parser queue, so a port with 550 ps of input delay feeds four units in one cycle. The plan registers
every slice port inside the slice. Registering ``out_ready`` (and using the registered stall one cycle
later, with the drain's output register as the skid entry) removes this class of path. This is an RTL
change and is left to the slice's owner.
