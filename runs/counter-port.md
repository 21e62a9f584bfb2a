<!-- ==========================================================================
     counter-port.md
     Upsets of the counter RAM's port copy
     ========================================================================== -->

# Upsets of the counter RAM's port copy

The counter RAM (RAM 148) is one array in host_count.v with two read
addresses, the pass's visit and the register port's slot, so synth_ecp5
builds it as two copies of 20 TRELLIS_DPR16X4 cells that the pass writes
alike. The pass reads and reports only its own copy. Until 9ff693b the
port's error flags were dropped, so an upset of the port's copy was never
reported: a double-bit error read as a wrong count and a single-bit error
was corrected silently, until the pass's next write of the word replaced
it.

## Mend

host_count returns the port's corrected and uncorrectable flags with the
value, host_regs passes them with the read data and the slot, and
host_telem reports them from an intake of their own (source 13, RAM 148,
counter slot) for each read that is taken: a read response latched at
cmd_fire, or a status word loaded for sending. The load at a status
frame's last body byte fetches a word that is never sent and is not
counted. The spare words 4 and 6 of each head are read from registers and
give no port report. The change is in the RTL of 9ff693b.

## Tests

Two tests were added, each run first on the RTL of e6c0483 and then on
that of 9ff693b.

- `make gate-count` (tb/scripts/gate_count.py) synthesizes host_count
  alone, finds the two copies in the netlist by their read addresses and
  runs four cases under Icarus with the ECP5 cell models: one and two bits
  of word 5 flipped in either copy just after the pass has written it.
- dr4_count_port (top-level CI set) sends reads of head A's ACCEPTED and
  flips one code bit of its word three core edges before four of the reads
  are latched. In the RTL the one array stands for both copies, so each
  flip must give two corrected reports of RAM 148, one from the read and
  one from the pass's next visit.

The results are given in the following table.

| Check | RTL of e6c0483 | RTL of 9ff693b |
|---|---|---|
| gate-count, port copy, two bits | failed: 25 clocks read 117, no flag | 25 of 25 clocks flagged uncorrectable, pass silent |
| gate-count, port copy, one bit | failed: 25 clocks read 100, no flag | 25 of 25 clocks flagged corrected with 100, pass silent |
| gate-count, pass copy, one and two bits | passed: one pass report of slot 5, port silent | passed, the same |
| gate-count total | 14 passed, 2 failed | 16 passed, 0 failed |
| dr4_count_port, reports per flip (bits 3, 33, 20, 38) | 1, 1, 1, 1 (frames: 8 passed, 4 failed) | 2, 2, 2, 2 (frames: 12 passed) |
| dr4_count_port, reads under a flip | 4 exact | 4 exact |

    FAIL port_double flagged: 0 of 25 clocks reading the upset word carry rd_uncorrectable, 25 read 117 with no flag
    FAIL port_single flagged: 0 of 25 clocks reading the upset word carry rd_corrected with 100, 25 read 100 with no flag

The fault runs fail every check, as they must: `make gate-count-fault`
flips the other copy for the upset checks and sends 101 events for the
value check (16 of 16 seen), and `run_tests.py top --fault --only
dr4_count_port` moves every flipped slot by one, which leaves each flip
with no report. A trial bench with the flip window widened to 24 cycles
after the pass's write (60 flips, not committed) gave two reports for
every flip 0 to 21 cycles after the write and one for 22 to 24, where the
flip lands between the pass's read and its write-back and is repaired
silently; the committed bench flips only inside the window.

## Notes

Every other RAM array of rtl/ was read for a second read address, and
none has one, so no other copy is left unreported. A double-bit error in
the pass's copy is reported once and written back with its data bits as
read, so the counter goes on from that value (Functional Specification,
section 11.5). The port's flags stay set on every clock that the port
addresses an upset word, so the report per read rests on host_telem's
take, which the unit test does not reach and dr4_count_port does.
