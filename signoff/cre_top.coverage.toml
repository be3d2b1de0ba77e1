# Engine top: coverage exclusions

[[coverage.exclude]]
module = "cre_slot_table"
text = ["default: begin"]
reason = "the slot state holds only the six codes FREE to DRAINING, because reset and every case arm load one of them, so the default arm of the state case is never reached"

[[coverage.exclude]]
module = "cre_segmenter"
text = ["default: begin"]
reason = "the segmenter state is an enumeration of five codes in three bits, and reset and every case arm load one of them, so the default arm of the state case is never reached"
