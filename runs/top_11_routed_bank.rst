Tree on the routed bank's views
===============================

The bank views now come from the routed bank (``BANK_DB`` is its final
database). Its timing view gives the clock pin a clock tree path of 217 to
247 ps at SS, from the earliest to the latest register, and 1_abstract
measures a mean of 161 ps, midway between early and late. The tree builder
balances each bank pin against the bank's latest register, so the first
run on these views left the bank's registers well ahead of the spine's::

    finish: clk to bank pins 281.3 to 291.2 ps late, mean 264.4 ps at SS
    finish: clk to 6055 spine registers 512.5 to 552.4 ps late, mean 490.8 ps at SS
    finish: bank registers at a mean of about 425.5 ps, -65.3 ps from the spine's

The tree stage now measures that gap after the tree and puts buffers in
front of each bank's own clock buffer until the means meet: one stage on
every bank gave 39 ps, and a second one followed. With the banks' clock
tree paths counted in, the latest register then sits at 566 ps, under the
595 ps cap::

    cts: bank registers 61.3 ps ahead of the spine's
    cts: one stage gives 39.3 ps, 1 more follow
    finish: clk to bank pins 333.0 to 346.3 ps late, mean 316.9 ps at SS
    finish: clk to 6056 spine registers 483.3 to 521.7 ps late, mean 464.9 ps at SS
    finish: bank registers at a mean of about 478.0 ps, 13.1 ps from the spine's
    finish: clk insertion 409.2 to 565.7 ps at SS, banks' registers included, 156.5 ps apart early to late

Before the delay the spine-to-bank paths (S2 into B0) were the worst after
the tree, at -107 ps before repair, because the bank's input registers
capture well before its latest one.

================================  ==============  ==============
figure                            pins balanced   means balanced
================================  ==============  ==============
top cells                         31,483          29,714
setup WNS, SS, extracted          +22.4 ps        +69.3 ps
hold WNS, FF, extracted           +9.4 ps         +8.7 ps
clk to bank pins, late            281 to 291 ps   333 to 346 ps
clk to spine registers, late      513 to 552 ps   483 to 522 ps
bank registers from the spine's   -65.3 ps        +13.1 ps
trunk wire on M6 and M7           98.78 %         98.51 %
global route overflow             0               0
router markers                    0               0
================================  ==============  ==============

The two runs differ in the RTL too (19,508 and 19,585 synthesized cells), so
the slack is not the delay's alone. The spread of 156.5 ps from the earliest
to the latest register counts early against late derates and the banks' own
spread, which their timing view gives as 217 to 247 ps for the latest
register and 133 to 161 ps for the earliest. Hold repair added about 3,000
buffers in both runs. Of the 930 endpoints that missed hold at FF right
after the tree, 864 are data inputs, most of them the lane and descriptor
queue registers behind their ports: the ports' earliest input delay is 0
from the registers' mean clock arrival, and the late derate of the capture
clock alone puts those short paths some 30 ps short. The other 66 are scan
inputs. Slack here is the flow's, on its own extraction with both corners
loaded; the bank's figures inside rest on its timing view, and no flat
timing across the hierarchy was run.
