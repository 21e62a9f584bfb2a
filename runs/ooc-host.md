# Host link out of context

All runs were made on 2026-12-20 with the host RTL on top of commit 265ad12,
yosys 0.69 `synth_ecp5 -top host` and nextpnr-ecp5 0.11.1 with
`--85k --package CABGA756 --speed 8 --out-of-context --placer static --seed 1`
and per-clock constraints set in a pre-pack script: core 120 MHz, link
133 MHz, up 67 MHz, osc 33 MHz. The three ODDRX1F cells were replaced by two
flops each for these runs, because an out-of-context run has no I/O cell to
place them in.

## Results

The post-route maximum frequencies of the runs are given below.

| Run | Change before the run                                        | core  | link  | up    | osc   |
|-----|--------------------------------------------------------------|-------|-------|-------|-------|
| 1   | First complete RTL                                           | 51.9  | 57.0  | 101.5 | 252.7 |
| 2   | Framer input stage, error entry and host events registered   | 57.2  | 72.7  | -     | 240.4 |
| 3   | Register read port registered, link RAM events registered    | 64.8  | 83.1  | 108.4 | 269.6 |
| 4   | Read address registered, counter read mux without adder      | 82.5  | 84.3  | 93.1  | 280.8 |
| 5   | Lost-report count registered before ERR_LOST                 | 82.0  | 84.6  | 106.1 | 277.2 |

The up figure of run 2 was not recorded.

Run 4 used 8,380 LUT4 (6,628 logic, 1,650 carry, 68 RAM, 34 RAMW), 7,838
flip-flops and 4 DP16KD, and run 5 used 8,563 LUT4 and 7,843 flip-flops. The requirement's budget for the host is 5,000 LUTs
and 4 EBR.

## Cause and fix

In run 1 the core path ran from the error queue's EBR output through its
SEC-DED decoder, the slot logic and the ERR_LOST adder, and the link path
ran from the telemetry FIFO's EBR output through its decoder into the
framer's source choice and back into the FIFO's read pointer. The framer
now registers each FIFO word before use, so its ready signals depend on
registered state only. The error report entry is copied into a register
when its packet starts.

Run 3 was limited by the register read port, where the byte counter of the
telemetry generator fed the address, the 40-way read mux and the response
register in one cycle. The address and the data of the port are now both
registered, and a command read waits two cycles with its address held.

    Info: Max frequency for clock 'core_clk': 82.54 MHz (FAIL at 120.00 MHz)
    Info: Max frequency for clock 'link_clk': 84.32 MHz (FAIL at 133.01 MHz)
    clk-to-q 4.26 u_tel_fifo.mem.0.0.DOB0 ... setup 11.86 u_framer.put_byte ... .M

## Open

Core and link miss their targets. The link path of run 4 is the EBR read
of the telemetry FIFO (4.26 ns clock to output without the output
register) followed by the 61-bit SEC-DED decoder inside the FIFO, which
leaves no room for a flop at 133 MHz or at 100 MHz. The core path of run 5
is the same pattern in the error queue (EBR output, decoder, report entry
register, 12.2 ns). Both need the FIFO to register its EBR output or its
decoded word. The LUT count is 68 % over the budget. Most of
it is the 26 triplicated 32-bit counters and 412 bits of triplicated
staged and committed configuration in the register file.

Not checked: hold timing and the routed placement of the three copies.
