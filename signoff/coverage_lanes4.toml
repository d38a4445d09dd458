# COVERAGE EXCLUSIONS
[[coverage.exclude]]
module = "csi_wideband"
text = ["addend_low <= active_low[word_pipe[2]] ?", "addend_high <= active_high[word_pipe[2]] ?"]
reason = "With LANES = 4 the four lanes start on the one lane_start and run the same fixed schedule, so each capture brings beams 4k to 4k + 3, all four beams of one macro. The sum words whose halves belong to two beams (beams 0 and 1, or 2 and 3, of a macro) are therefore issued only with both halves active. The zero addend serves LANES = 3, where beams 2 and 3 share word 7 but arrive in different captures."

[[coverage.exclude]]
module = "csi_wideband"
text = ["total_high[16] ? 32'hFFFF_FFFF", "total_low[16] ? 32'hFFFF_FFFF"]
reason = "A wideband sum is at most 18 x 65535, below 2^21, and the first subband of a report writes both halves without reading them, so the upper half plus its carry never reaches 2^16 and the 32-bit saturation never acts."
