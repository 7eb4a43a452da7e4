# Protocol Models

## 1 Run

`make model` on the models as committed in 0b34f8e ran both Murphi models
with Debian's rumur, the generated C compiled with `-O2 -mcx16`, three
threads each and a limit of 300 s. The results are given in the following
table.

| Model | Result | States | Rules fired | Time |
|---|---|---|---|---|
| venue_protocol | pass | 16,993,564 | 68,404,918 | 154 s |
| sram_pipeline | pass | 17,469,488 | 71,406,648 | 107 s |

`formal/run_model.sh` was seen to fail on a missing model, a time-out, an
unknown verifier line, a deadlock (venue model with a return stream of depth
3) and an assertion (pipeline model with forwarding removed).

## 2 Counterexamples and fixes

The pipeline model without forwarding let a checked update read a word whose
write-only update had not reached the SRAM. A window of two bus slots is the
least that passes, and the controller forwards over three.

The venue model with a return stream of three entries deadlocked with venue
control holding a CORRECT, the merge a FENCE pair, an engine its full request
FIFO and the controller its return credit. The return FIFO now has 512
entries and credit for every accepted request, and only a CORRECT may wait in
venue control.

A second uncorrectable word during a CLEAR sweep let the first sweep's fence
end the second early. Fences now carry a per-venue tag, and the CLEAR sweep's
fence has its own.

## 3 What the models leave out

The venue model has two venues, two instruments and one engine side, one
ladder with one level and quantities of 0 or 1, queues one deep, a return
stream of six and one purge buffer, and at most one disturbance per run.
Generations and fence tags never wrap. The pipeline model has two addresses
and two sources, four requests per round, a return stream of two, read
latency 4 and forwarding depth 3, and leaves out the code word, the zero
sweep and resets. The generation wrap of a CORRECT held for 16 reuses of its
slot is not modelled and is a known issue.

## 4 Release run

`make model` ran both models unchanged in the release (Release 1.0). Beside
four routing runs and CI, venue_protocol first passed its limit of 300 s and
failed, as the script requires; run again in step 2 ahead of CI it passed,
with 16,993,564 states in 162 s, and sram_pipeline with 17,469,488 states in
128 s. The state counts are those of section 1.
