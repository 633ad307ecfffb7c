# Full-size run 24: sram missed on all four seeds, host on three

`make seeds` on 6e057d1, the RTL of release 2.0 with the SRAM reset and delay-step mends (the DQ
lanes take the sram reset two cycles after the control pins, `encoded_idle` has no reset, and
`rx_delay_control` counts its waiting requests). Synthesis gave 60,796 LUT4, 3,698 CCU2C, 49,816
flip-flops and 94 DP16KD, packed into 72,458 TRELLIS_COMB (86%) and 49,571 TRELLIS_FF (59%), 406 LUT4 more than full-23.

| Seed | core_clk | host_clk | sram_clk | rgmii_rxc | Router1 |
|---|---|---|---|---|---|
| 1 | 105.66 | 120.66 | 122.03 | 186.74 | 78 min |
| 2 | 96.05 | 117.34 | 118.51 | 153.61 | 34 min |
| 3 | 98.58 | 129.72 | 117.94 | 163.67 | 70 min |
| 4 | 94.77 | 117.72 | 138.29 | 156.23 | 34 min |

Targets: core 93.76, host 125, sram 150, rgmii_rxc 125 MHz. No seed met every clock, so none was
packed. Hold was met on every seed (worst 0.349 ns), and the pin timing gave the margins of release
1.0 on every seed (SRAM read setup 1.048 ns, RGMII receive window 0.198 ns, transmit 0.166 ns).
The crossing check passed on seeds 2 to 4 and failed on seed 1 on an endpoint that it did not know,
`u_core_registers.counter_select_TRELLIS_FF_Q_1.M` (host to core).

Worst paths (slack in ns, from `paths.txt`):

    sram  seed 2  -1.772  levels 5  write_word -> encoded_word[68]  (4.56 ns of routing from x=9 to x=118)
    sram  seed 3  -1.813  levels 5  write_word -> encoded_word[68]
    sram  seed 4  -0.565  levels 5  write_word -> encoded_word[68]  (3.85 ns from x=10 to x=103)
    host  seed 1  -0.288  levels 11 u_ip_receive.ip_length -> ip_length_ok
    host  seed 2  -0.522  levels 10 u_host_protocol.length_ok -> state
    host  seed 4  -0.495  levels 11 u_ip_receive.ip_length -> ip_length_ok

Every sram miss is the parity tree of the SECDED encoder. The check bits go to chip 1, on the far
side of the die from most of the data word, and the placer split the tree between the two sides.
The two host paths were the two worst host endpoints on every seed: the IPv4 length check (an adder
and a compare in one cycle) and the request checks feeding the decision of `CHECK`.

Fix, in 192adb2 (the next run):
- the check bits are summed over two cycles, a partial parity per 16-bit quarter of the word in the
  first and their sum in the second, with the same latency to the pins;
- `ip_receive` registers the IPv4 and UDP length sums and minimum compares as soon as their fields
  are complete, so the checks in `CHECK` are one compare each;
- `host_protocol` takes the opcode, count, length and region checks in `DECIDE` and sums the first
  three into `request_good` in `EXECUTE`, so `CHECK` starts from one flag.

The routing took up to 78 minutes, against about 35 in full-23, on seeds 1 and 3. The placement of
seed 2 is `placement-seed2.png`.
