# COVERAGE EXCLUSIONS
[[coverage.exclude]]
module = "csi_wideband"
text = ["addend_low <= active_low[word_pipe[2]] ?", "addend_high <= active_high[word_pipe[2]] ?"]
reason = "With LANES = 2 both lanes start on the one lane_start and run the same fixed schedule, so each capture brings beams 2k and 2k + 1 together. The only sum words whose halves belong to two beams hold beams 0 and 1 or beams 2 and 3 of a macro, which arrive in one capture, so both halves are active whenever the word is issued. The zero addend serves LANES = 3, where beams 2 and 3 share word 7 but arrive in different captures."

[[coverage.exclude]]
module = "csi_wideband"
text = ["total_high[16] ? 32'hFFFF_FFFF", "total_low[16] ? 32'hFFFF_FFFF"]
reason = "A wideband sum is at most 18 x 65535, below 2^21, and the first subband of a report writes both halves without reading them, so the upper half plus its carry never reaches 2^16 and the 32-bit saturation never acts."
