# Murphi models with the flush hold

The set model was changed so that a running flush holds back the learns
of its tenant or from its port and the dynamic management writes that it
would have to remove, the flush issuer also commands port flushes of a
port that stays up, and the bound on the operations of a flush on the set
is checked in every run rather than only in variant 10. The exemption of
a flush that saw a learn or write of its tenant from the check that no
candidate is left was removed, because nothing can add one any more. The
pipeline model is unchanged.

`make -C model` ran with rumur v2025.02.02, the verifier compiled with
`cc -O2 -mcx16 -std=c11`, two threads for the two full runs and the
liveness variant, one for the others. It exited with 0 after 376 s,
compilation included.

| Run | States | Rules fired | Time | Result |
|---|---|---|---|---|
| set_ops | 67,992 | 1,570,134 | 11 s | no error |
| pipeline | 699,251 | 11,188,016 | 102 s | no error |
| pipeline, variant 1 | 4,064 | 4,112 | 0 s | outcome differs from issue order |
| set_ops, variant 2 | 185 | 505 | 0 s | learn evicts another tenant |
| set_ops, variant 3 | 18 | 35 | 0 s | count differs from entries |
| set_ops, variant 4 | 18 | 35 | 0 s | quota exceeded |
| set_ops, variant 5 | 27 | 51 | 0 s | duplicate key |
| set_ops, variant 6 | 375,424 | 5,985,514 | 80 s | liveness violated |
| set_ops, variant 7 | 18 | 25 | 0 s | reply reaches an issuer that expects none |
| set_ops, variant 9 | 1,294 | 7,988 | 0 s | entry left after its flush |
| set_ops, variant 11 (learn of the flushed tenant between removals) | 9,494 | 96,553 | 0 s | tenant flush over its bound |
| set_ops, variant 12 (dynamic write on the flushed port between removals) | 24,086 | 301,454 | 2 s | port flush over its bound |
| set_ops, variant 13 (learn of the flushed tenant never held) | 832 | 3,845 | 0 s | entry left after its flush |

```
PASS set_ops_fault0: 67992 states, 1570134 rules fired, 11 s
PASS pipeline_fault0: 699251 states, 11188016 rules fired, 102 s
PASS set_ops_fault11: caught "tenant flush takes more operations", 9494 states, 96553 rules fired, 0 s
PASS set_ops_fault12: caught "port flush takes more operations", 24086 states, 301454 rules fired, 2 s
```

The set model has fewer states than before (106,900), because held
learns and writes take away transitions during a flush, although the
commanded port flush adds some.

## Choosing the faults

Variants 11 and 12 were first written to skip the hold for the whole
flush. Both were then caught by "dynamic entry left after its flush", a
learn or write after the last removal being the shorter counterexample,
so the bound itself was never seen to fail. They now skip the hold only
while the flush waits to follow a removal that reported `more`, which
leaves nothing behind at the end and fails the bound. Variant 13 keeps the
plain form.

## Not checked

The start of a flush behind a write by key that is already in the front
end cannot occur in the set model, which executes every operation at its
issue. The table unit case `flush_learn` covers it with the fault
`no_start_wait`. The rest of what the models leave out is unchanged.

## Rerun on the release

`make model` ran again on 65448eb with rumur v2025.02.02 from Debian's
package, two threads, beside the full-size runs of that commit. It exited
with 0 after 6 min 41 s. Every figure of states and rules is the same as
above; the times are longer because the machine was loaded.

```
PASS set_ops_fault0: 67992 states, 1570134 rules fired, 14 s
PASS pipeline_fault0: 699251 states, 11188016 rules fired, 133 s
PASS set_ops_fault11: caught "tenant flush takes more operations", 9494 states, 96553 rules fired, 1 s
PASS set_ops_fault12: caught "port flush takes more operations", 24086 states, 301454 rules fired, 4 s
```

## Rerun for release 1.1

The models and the table RTL they describe did not change for release
1.1. `make model` ran once more on d3897a3 (the model files are those of
the release 1.1 commit), after `make prerequisites` and the new rumur
check, and exited with 0. All 13 lines passed with the same numbers of
states and rules as above.

```
PASS set_ops_fault0: 67992 states, 1570134 rules fired, 7 s
PASS pipeline_fault0: 699251 states, 11188016 rules fired, 66 s
PASS set_ops_fault13: caught "dynamic entry left after its flush", 832 states, 3845 rules fired, 0 s
```
