# First whole-design synthesis

The first synthesis of the whole image (`make synth`, commit 288fda8's parents, yosys 0.69, `synth_ecp5 -nowidelut`) did not fit the device. It took 27 minutes, most of it in ABC runs on thousands of uniquified voter modules.

| Resource | Synthesized | Device |
|---|---|---|
| LUT4 + 2 × CCU2C | 164,742 | 83,640 |
| TRELLIS_FF | 84,058 | 83,640 |
| DP16KD | 218 | 208 |
| MULT18X18D | 81 | 156 |

```
Time spent: 21% 88x abc9_exe (369 sec), 17% 1x memory_libmap (295 sec), ...
```

We then synthesized each unit alone with the same flow. The largest were the host block (46k), the eight candidate engines (36k), the lane receivers (32 × 756), the pileup unit (18k) and the grid store (14k). Two faults of the flow itself showed up on the way:

- The three copies of a protected register that loads d on every clock were merged into one flip-flop and one voter, because they had identical inputs. Each copy is now a kept module with its own parameter, and the netlist check looks for three kept copies.
- A 1K × 18 block with both ports on one clock and constant upper address bits was mapped to two DP16KD and glue logic, which doubled the grid and gain-table blocks. The wrapper now places one DP16KD directly.

Voters and copies now stay black boxes through slang and are read again as kept modules, so ABC maps each width once. That brought the synthesis of the whole design from 27 to about 11 minutes.
