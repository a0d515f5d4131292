Clock gates and synchronous resets in synthesis
===============================================

The flow infers clock gates with Yosys ``clockgate -pos ICGx1_ASAP7_75t_R ENA:CLK:GCLK -tie_lo SE`` ahead of ``dfflibmap``, for enables that hold at least eight flops. The kit's gate is ``ICGx1_ASAP7_75t_R`` (``clock_gating_integrated_cell : latch_posedge_precontrol``, pins ``CLK``, ``ENA``, ``SE`` and ``GCLK``). The scan step moves every ``SE`` from the tie cell to ``scan_en``.

We tried the pass on a small module with three registers: reset over enable (``if (!rst_n) q <= 0; else if (en) q <= d;``), enable over reset (``if (en) begin if (!rst_n) ... end``) and enable alone. On coarse cells the pass converts nothing, so it has to run on fine-grained cells. There it treats the three kinds as follows.

===================== ============================== =========================================================
Yosys cell            meaning                         clockgate
===================== ============================== =========================================================
``$_DFFE_PP_``        enable only                     gated
``$_SDFFCE_*``        reset acts only when enabled    gated, the reset stays in the flop's data path
``$_SDFFE_*``         reset wins over the enable      left ungated, because a gate on the enable would block the reset
===================== ============================== =========================================================

Leaving the third kind ungated is safe but costs the gate. The flow therefore runs ``dfflegalize`` first and lets it recode every ``$_SDFFE_`` as ``$_SDFFCE_`` with the enable ORed with the active reset. ``clockgate`` then gates these flops as well, and the gate is open whenever the reset is asserted, which is the rule of the plan (Clocks, resets and modes). The small module came out with two gates, one on ``en`` and one on ``en | !rst_n``.

============== ==================== ===================== ============== ============
level          enable only flops    reset over enable     enable first   gates
============== ==================== ===================== ============== ============
ecc_channel    6,264                25                    64             22
brockville_ecc 7,844                87                    32             47
============== ==================== ===================== ============== ============

The "enable first" flops are not resets of the RTL. In the partition they are the Forney and merge outputs (``out_position*``, ``out_value*``, ``out_symbols_corrected``) and ``cycle3_expected``, where Yosys found a data value that clears the register. At the top they are ``axi_rdata``. None of them is behind ``rst_n``, ``rst_core_n`` or ``rst_axi_n``.
