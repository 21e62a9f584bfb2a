# Early full place-and-route runs

Three full runs were made on 2026-12-20 before the final one, on netlists
synthesized from the working tree of that afternoon. They decided the
floorplan, not closure, and none of them was routed to completion.

## Run 1: heads in halves, register copies in bands of each half

The first floorplan held head A's cells in the left half and head B's in
the right half, with copy k of every triplicated register in band k of
its head's half (three bands of 31 rows). The ring PHY's DQ pins first
failed to pack:

    ERROR: IOLOGIC 'u_ring.u_phy.g_dq[7].u_pad$IOL' has conflicting clocks 'hram_clk' and 'cap_clk'

One I/O logic block has one clock, so a DQ pin cannot carry an output DDR
cell on hram_clk and an input DDR cell on the capture clock. For the trial
the input cells were replaced by fabric flip-flops on the capture clock.
The placer then estimated, before routing:

| Clock | Target MHz | Estimate MHz |
|---|---|---|
| core_clk | 90 | 52.9 |
| hram_clk | 100 | 53.6 |
| link_clk | 100 | 107.0 |
| rx_clk (A, B) | 125 | 88.6, 94.5 |

The router (router1) still had 154,000 arcs to route after 75,000
iterations (about 45 minutes) and was stopped.

## Run 2: same floorplan, registered FIFO read paths, router2

With the FIFO read path registered and the netlist keeping every copy,
the estimate was core 55.9 MHz, hram 50.2 MHz, link 99.7 MHz and rx 69.3
and 73.5 MHz. The rx clocks fell from about 149 MHz out of context because
each receiver's copies were spread over three bands 31 rows tall, so every
voter read copies tens of rows apart. router2's overuse stopped falling
after 14 iterations (11,121 wires) and grew again to 16,146 by iteration
21, and the run was stopped.

## Run 3: free placement

Placed without any region (seed 1, static placer) to see where the placer
puts each unit. The estimate was core 55.8 MHz, hram 55.8 MHz, link 75.6
MHz, rx 87.7 and 110.0 MHz, so the core and hram limits are not caused by
the regions. The picture (pnr-free-placement.png, head A blue, head B
red and orange, ring green, host purple) shows both filters on the left,
where 108 of the 208 EBR are, with the host and ring on the right.

## Decision

Each unit's register copies now go in three adjacent boxes of their own,
centred where this free placement put the unit's triplicated flip-flops
(constraints/regions.json, written by flow/derive_regions.py). Head B's
filter stays where the placer put it, on the left, which departs from the
architecture's floorplan of head B on the right half; this is listed as
open.
