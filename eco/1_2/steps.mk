# Release 1.2: failed rows ask for a refresh, as a metal-only ECO on the spare cells of the release 1.1 layout

R12 := $(B)/release_1_2
