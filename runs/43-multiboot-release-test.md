# Multiboot default after a release

`make release` routes every seed of PNR_SEEDS in its own folder `build/pnr-seed<N>`, judges them with `flow/release_gate.py` and packs the committed seed's bitstream. `make -f flow/multiboot.mk multiboot` still takes `build/pnr/tau_top.config` by default, which only `make pnr` writes, so after a release it packs whatever an older single-seed run left there, or stops asking for `make pnr`. We wrote the flow test `flow/tests/test_multiboot_release.py` from the expected behaviour before the default is changed, and ran it on ebce574 (test at 9618cf7).

## Test

The test runs the real `release` target in a temporary build folder, with the checks ahead of place and route left out by `make -o` and stand-ins for nextpnr and yosys on PATH, as `flow/tests/test_release.py` does. Each design run of the stand-in writes the routed configuration of a small counter with one comment line that names the seed and a random tag. ecppack copies that comment into the bitstream header, so the header at 0x100 and at 0x400100 of `flash.bin` shows which configuration each slot was packed from. A stale `build/pnr/tau_top.config` with a tag of its own stands for an older single-seed run.

| Test | Build folder | Expected |
|---|---|---|
| release_result_packed_over_stale_single_seed_run | passing release (one other seed misses timing) and a stale build/pnr | committed seed's tag in both slots, no other tag, no new route |
| release_result_packed_with_given_golden_image | the same, with GOLDEN given | committed seed in the working slot, the given one in the golden slot |
| without_release_result_nothing_packed | stale build/pnr only, or empty | nonzero exit, no flash.bin, a message naming the committed seed or the release |
| committed_seed_failed_by_later_release_refused | passing release, then a release whose committed seed misses timing, which keeps the earlier configuration | the same refusal |
| committed_seed_failed_by_gate_refused | seed folders written directly with the committed seed's configuration present and its clock missed, gate run as the Makefile runs it | the same refusal |
| release_failed_by_other_seeds_refused | release in which only the committed seed passes | the same refusal |

The last case reads "the release's own routed result" as a result of a release that passed, so a committed seed that meets everything in a failed release is refused too.

## Result on ebce574

`python3 -m pytest -q --tb=line flow/tests/test_multiboot_release.py` gave 7 failed in 261 s:

```
test_multiboot_release.py:239: AssertionError: the stale configuration of BUILD/pnr was packed
test_multiboot_release.py:258: AssertionError: the working image is not the release's committed seed
test_multiboot_release.py:206: AssertionError: multiboot packed an image:            (stale_single_seed_run)
test_multiboot_release.py:209: AssertionError: no message names the missing release result:
    multiboot: BUILD/pnr/tau_top.config is missing, so there is no routed design to pack (run make pnr first)
test_multiboot_release.py:206: AssertionError: multiboot packed an image:            (three gate cases)
```

Every packing case took the stale `build/pnr` configuration (`ecppack --bootaddr 0x400000 --input BUILD/pnr/tau_top.config`), and the layout check passed on it.

We also ran the test against two changes to `flow/multiboot.mk` that were made for this run and not committed, to see that the test can pass and that the gate cases catch a bare change of the default.

| Test | ebce574 | WORKING default changed to build/pnr-seed3 | the same, and the gate run before packing |
|---|---|---|---|
| both packing cases | fail | pass | pass |
| without release result (2) | fail | pass | pass |
| three gate cases | fail | fail (the earlier or failed seed folder packed) | pass |
| `flow/tests/test_multiboot.py` (6) | pass | pass | pass |

## Limits

- The refusal message is checked only for the committed seed's number or the word "release", so its wording is not judged.
- `flow/check_multiboot.py` looks for the part name and preamble within the first 64 bytes of each image. A configuration with comments longer than about 30 characters beside nextpnr's part line fails that check, so the stand-in's tags are kept short. nextpnr itself writes only the part line.
- The test adds 261 s to `flow-test` while it fails and 114 s with the gate run before packing, mostly in ecpmulti.
- The device's fallback is not exercised.
