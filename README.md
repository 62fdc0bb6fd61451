# Level-1 tau finder

SystemVerilog image of a radiation-tolerant Level-1 tau finder for a calorimeter trigger board on an ECP5 LFE5U-85F, speed grade 8, CABGA381. It takes 1,536 supercells per event on 32 LVDS lanes at 600 Mb/s, one event per microsecond, finds up to 16 tau seeds, forms isolation, pileup-subtracted energy, ratios and cuts, and sends candidates on 8 LVDS lanes with a fixed latency of 2.000 µs. A host reaches it over RGMII Ethernet.

## Layout

| Folder | Contents |
|---|---|
| `doc/` | specification, interface, design review, verification plan, pin plan, physics figures |
| `rtl/` | design sources (`common`, `lane`, `proc`, `host`, `top`) |
| `sim/ecp5/` | behavioural models of the ECP5 primitives for simulation |
| `model/` | bit-exact Python model and event generator |
| `tb/` | unit testbenches and the top-level testbench |
| `tests/` | model tests and the vector cases the project writes |
| `flow/` | synthesis, place-and-route, constraints and checks |
| `runs/` | records of the runs that decided something |

## Test command

```
make ci
```

This is what `.ci/run` calls. It lints the RTL, runs the model tests, the unit testbenches and the short top-level testbench, synthesizes the whole design, checks the triplication in the netlist, packs it for the device and runs the planted-fault check.

The full-size flow runs outside CI with `make release`.

## Status

Figures in this section come from the runs named in `runs/`.

## Known issues

See the list at the end of this file.
