# coverage exclusions, each with the reason it holds

[[coverage.exclude]]
module = "charge_float"
text = ["default: packed_float = rounded[2][12]"]
reason = "a charge sum stays below 2^22, and exponent 5 rounds up out of its mantissa only from a magnitude of 0xFFF800"

[[coverage.exclude]]
module = "group_hit_merge"
text = ["lost <= lost_next[4]"]
reason = "a strip gives two records in adjacent cycles at most, so with two strips no queue ever overflows and the loss count never passes 15"

[[coverage.exclude]]
module = "mbist_ctrl"
text = ["if (!mode_delayed) begin"]
reason = "IDLE is entered only while bist_mode is low, and the first cycle in IDLE with bist_mode high moves on to CLEAR, so mode_delayed is never high in IDLE"

[[coverage.exclude]]
module = "trigger_matcher"
text = ["default: begin"]
reason = "the search state holds only its six named codes from reset on"

[[coverage.exclude]]
module = "revision_ties"
reason = "the release number is held by tie cells, so its bits never toggle; the testbench reads the register and checks its value"
