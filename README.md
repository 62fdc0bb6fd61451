# Level-1 tau finder

SystemVerilog image of a radiation-tolerant Level-1 tau finder for a calorimeter trigger board on an ECP5 LFE5U-85F, speed grade 8, CABGA381. It takes 1,536 supercells per event on 32 LVDS lanes at 600 Mb/s, one event per microsecond, finds up to 16 tau seeds, forms isolation, pileup-subtracted energy, ratios and cuts, and sends candidates on 8 LVDS lanes with a fixed latency of 1,200 bit periods (2.000 µs). A host reaches it over RGMII Ethernet.

## Layout

| Folder | Contents |
|---|---|
| `doc/` | specification, interface, design review, verification plan, pin plan, flow, model and physics notes |
| `rtl/` | design sources (`common`, `lane`, `proc`, `host`, `top`) |
| `sim/ecp5/` | behavioural models of the ECP5 primitives for simulation |
| `model/` | bit-exact Python model and event generator |
| `tb/` | unit testbenches (`tb/unit/*`) and the top-level testbench (`tb/top`) |
| `tests/` | model tests and the vector cases the project writes (`tests/cases`) |
| `flow/` | synthesis, place-and-route, constraints, checks and the planted-fault table |
| `runs/` | records of the runs that decided something |

## Test command

```
make ci
```

This is what `.ci/run` calls. It runs the pin-plan and flow-check tests, lint, the model tests, the unit testbenches, the short top-level testbench, whole-design synthesis, the netlist triplication check, the constraint check, pack, and the planted-fault check, and closes with a line `N passed, N failed`. Independent checks run side by side.

The full-size flow runs outside CI: `make pnr` (committed seed), `make release` (four seeds side by side, out-of-context timing per unit, bitstream) and `make results` (every result again from committed files in a fresh build folder).

## Status

STATUS_PLACEHOLDER

## Known issues

KNOWN_PLACEHOLDER
