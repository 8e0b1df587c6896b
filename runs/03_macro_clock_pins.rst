Run 03: register file clock pins on the tree
============================================

The first clock tree step took the rclk and wclk pins of the 18 register files
off clk_core before the tree was built and then connected each pin straight to
the input net of the leaf driver nearest to it. The 36 pins landed on seven
nets of the level above the leaves.

Each register file clock pin loads 25 fF, so one register file weighs as much
as about a hundred flops. Those seven nets slowed down, and with them every flop
behind their leaf drivers. The latency report after the tree read:

.. code-block:: text

    118.28         network latency g_idtable[1].u_idt_np.bucket[31].count[3]$_DFF_P_/CLK
            462.30 network latency g_queue[6].u_queue.bank_raddr[2]$_DFFE_PP_/CLK
    ---------------
    118.28  462.30 latency
            344.03 skew

Hold repair then met scan paths 220 ps short (worst end
``g_queue[6].u_queue.bank_waddr[5]/SI``) and put in 11,390 hold buffers.

The fix gives each register file a BUFx12 of its own, placed in its pin
channel and driving its two clock pins. The buffer takes its input from the
net above the nearest leaf driver's input, so the register files are clocked
ahead of the flops near them and their 50 ps hold costs fewer buffers.

================================ ============ ===========
Figure                           Direct pins  Own buffers
================================ ============ ===========
clk_core latency, min to max ps  118 to 462   113 to 272
Hold buffers after the tree      11,390       8,694
Setup WNS after the tree, ns     -0.002       +0.044
================================ ============ ===========

The lowest latency is now a register file's rclk (113 ps), about 110 ps ahead
of the flops. Hold on the register file inputs is met with few buffers, and
most of the hold buffers that remain go to the 15 ps margin on scan paths.
