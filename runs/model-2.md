# Ownership models with a bridge reset and rule 15 at the take

Commit 605b844 moved the release of a frame buffer from the packet's last
SRAM read to the bridge's take of the packet's last word (rule 15 of the
ownership chapter), because a bridge reset between the two lost the frame.
The same commit gave both Murphi models a bridge reset. This record runs
them on commit fa8e307, which holds those models unchanged, with rumur
2025.02.02, the generated C compiled with `cc -O2 -mcx16` and two verifier
threads:

```
$ make model
formal/murphi/run_model.sh formal/murphi/ownership_msg.m build/murphi
ownership_msg: PASS (877964 states, 3274552 rules fired in 22s, 22 s wall)
formal/murphi/run_model.sh formal/murphi/ownership_pipe.m build/murphi
ownership_pipe: PASS (61218 states, 184290 rules fired in 2s, 2 s wall)
real	0m32.110s
```

Both logs end in `No error found` after the liveness pass, so the three
liveness properties of the message model and the two of the pipeline model
hold.

| Model | States before (model-20261221) | States now | Rules fired now | Check time now |
| --- | --- | --- | --- | --- |
| Message (ownership_msg.m) | 671,984 | 877,964 | 3,274,552 | 22 s |
| Pipeline (ownership_pipe.m) | 28,601 | 61,218 | 184,290 | 2 s |

The state counts grew by 31% and 114% with the bridge reset and, in the
pipeline model, the bridge's packet FIFO tail. Neither model comes near the
five-minute limit, so neither was cut down. Check times vary with the load
on the machine; the states and rules fired do not.

## Broken rule check

With rule 15 cleared in a scratch copy, so that the read end is raised once
the last read is commanded, the pipeline model fails as the RTL did:

```
$ formal/murphi/run_model.sh formal/murphi/ownership_pipe.m build/murphi Rule15EndAfterTake
ownership_pipe-no-Rule15EndAfterTake: FAIL (205 states, 476 rules fired in 0s, exit 1, 0 s wall)
	frame lost to a bridge reset
```

## Not checked

The message model's rules are not switchable constants, so the rule 15 case
was not repeated in it. Neither model has the delay of the take report
across clocks or a bridge reset after the take; the unit test
`sram_bridge_reset_tail` covers those in the RTL. What the models leave out
is listed in the ownership chapter.
