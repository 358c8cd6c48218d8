# four-state simulation of the data banks' equivalence bench, files listed in $(1)/files.f
banks_sim = $(POPPY) sim -f $(1)/files.f --top banks_equivalence_tb --timescale 1ns/1ps --seed 1 \
	--threads $(BANKS_THREADS) --build-threads $(BANKS_THREADS) --cache $(1)/poppy
