# DRC on every window of a die: sign-off drc runs with their own seeds, side
# by side, whose draws of windows together cover the whole grid

DRC_WINDOWS_CONFIG ?= signoff/kokopo_pdcch_metal.toml
DRC_WINDOWS_NAME = $(basename $(notdir $(DRC_WINDOWS_CONFIG)))
DRC_WINDOWS_DIR ?= build/drc_windows/$(patsubst kokopo_pdcch_%,%,$(DRC_WINDOWS_NAME))
DRC_WINDOWS_GRID_kokopo_pdcch_compact = --columns 20 --rows 13
DRC_WINDOWS_GRID ?= $(or $(DRC_WINDOWS_GRID_$(DRC_WINDOWS_NAME)),--columns 21 --rows 14)

# Seeds whose draws together check every window, for each layout. The draws
# pick windows over the SRAM macros seldom (the last of them came up once in
# several hundred seeds), so a list takes a long search. The draw depends on
# the layout, but each of the five seeds that found a window over a macro on
# one layout drew that window on the other too, so the two searches ran on
# different seeds and each took the other's finds (run r26). The metal ECO's
# list: seeds 1 to 64 (run r20), 65 to 124 (run r25), 125 to 287 and 1001 to
# 1185 (run r26), and 315 321 377 474 from the grade's search. The grade's:
# seeds 1 to 160 (run r25), 161 to 509 (run r26), and 1052 from the metal
# ECO's. Each list checks all 294 windows.
DRC_WINDOWS_SEEDS_kokopo_pdcch_metal = 1 2 3 4 5 7 8 11 16 19 20 23 24 26 27 29 31 32 35 36 38 40 41 44 45 46 49 50 57 61 \
    69 73 77 80 84 98 100 113 116 124 138 145 155 171 180 183 195 199 217 238 259 274 275 315 321 377 474 1052
DRC_WINDOWS_SEEDS_kokopo_pdcch_1200 = 1 2 4 5 7 11 15 16 17 19 23 27 29 31 32 35 36 37 38 40 44 45 46 49 61 67 69 77 80 83 84 \
    95 96 98 100 113 116 124 138 141 145 152 155 165 171 180 183 195 199 259 274 275 315 321 377 474 1052
DRC_WINDOWS_SEEDS ?= $(DRC_WINDOWS_SEEDS_$(DRC_WINDOWS_NAME))

# three draws of 2 threads at once: 2.7 GB each, 8.3 GB together in r20
DRC_WINDOWS_PARALLEL ?= 3
DRC_WINDOWS_JOBS ?= 2

# A draw is kept while its report is newer than the configuration and the
# GDS and its drc check ran to a verdict. Each draw leaves about 0.7 GB, so
# the exports of the database in its layout and routing folders are removed
# and only the clips and markers stay (0.45 GB).
DRC_WINDOWS_GDS = $(shell $(PYTHON) -c "import tomllib; print(tomllib.load(open('$(DRC_WINDOWS_CONFIG)', 'rb'))['files']['gds'])")

.PHONY: drc-windows drc-windows-search
drc-windows:
	@test -n "$(DRC_WINDOWS_SEEDS)" || { echo "no DRC_WINDOWS_SEEDS for $(DRC_WINDOWS_NAME): run make drc-windows-search"; exit 1; }
	test -f "$(DRC_WINDOWS_GDS)"
	mkdir -p $(DRC_WINDOWS_DIR)
	draws=0; \
	printf '%s\n' $(DRC_WINDOWS_SEEDS) | xargs -P $(DRC_WINDOWS_PARALLEL) -I '{}' bash -c ' \
	    out=$(DRC_WINDOWS_DIR)/seed{}; \
	    if [ $$out/report.json -nt $(DRC_WINDOWS_CONFIG) -a $$out/report.json -nt $(DRC_WINDOWS_GDS) ] && \
	        $(PYTHON) -c "import json, sys; sys.exit(json.load(open(sys.argv[1]))[\"checks\"][\"drc\"][\"status\"] not in (\"pass\", \"fail\"))" \
	            $$out/report.json 2> /dev/null; then \
	        echo "seed {}: kept from $$(date -r $$out/report.json +%F\ %T)"; exit 0; fi; \
	    rm -f $$out/report.json; \
	    /usr/bin/time -f "%e s, %M kB" -o $$out.time \
	        signoff run $(DRC_WINDOWS_CONFIG) --only drc --seed {} -j $(DRC_WINDOWS_JOBS) --out $$out > $$out.log 2>&1; \
	    status=$$?; rm -rf $$out/layout $$out/routing; echo "seed {}: $$(grep -m 1 -E "^ *[A-Z]+ +drc " $$out.log | tr -s " "), $$(tail -n 1 $$out.time)"; exit $$status' \
	    || draws=$$?; \
	windows=0; \
	$(PYTHON_EXE) scripts/drc_windows.py -j $$(( $(DRC_WINDOWS_PARALLEL) * $(DRC_WINDOWS_JOBS) )) $(DRC_WINDOWS_GRID) \
	    --cache $(DRC_WINDOWS_DIR)/windows.tsv --markers --complete --unchecked \
	    $(addprefix $(DRC_WINDOWS_DIR)/seed,$(DRC_WINDOWS_SEEDS)) | tee $(DRC_WINDOWS_DIR)/windows.txt || windows=$$?; \
	if [ $$draws -ne 0 ]; then echo "FAIL: a drc draw did not pass (seedN.log in $(DRC_WINDOWS_DIR))"; exit 1; fi; \
	exit $$windows

# Seed search. A draw only runs until its clips are written, that is until
# the deck starts on its first window, since the windows of a seed are all
# that the search needs. The deck runs in sessions of their own, so the run
# is stopped before its children are ended and then killed with its group.
# The seeds of the list come first and stay in the cover, then batches of
# draws go on from DRC_WINDOWS_FIRST_SEED until the clips cover the grid or
# DRC_WINDOWS_LAST_SEED is reached, and the greedy cover is printed as the
# new list. The draws lie in DRC_WINDOWS_DIR/draws, where a draw newer than
# the configuration and the GDS is kept. A draw's clips take 0.6 GB, so they
# are removed once placed, and the windows of kept draws come from the cache
# windows.tsv. The draws check nothing: make drc-windows runs the seeds in
# full.
DRC_WINDOWS_FIRST_SEED ?= 1
DRC_WINDOWS_LAST_SEED ?= 200
DRC_WINDOWS_SEARCH_PARALLEL ?= 4
DRC_WINDOWS_DRAWS = $(DRC_WINDOWS_DIR)/draws

drc-windows-search:
	test -f "$(DRC_WINDOWS_GDS)"
	mkdir -p $(DRC_WINDOWS_DRAWS)
	listed=($(DRC_WINDOWS_SEEDS)); \
	order=($(DRC_WINDOWS_SEEDS) $$(seq $(DRC_WINDOWS_FIRST_SEED) $(DRC_WINDOWS_LAST_SEED) | \
	    grep -v -x -F -f <(printf '%s\n' $(DRC_WINDOWS_SEEDS) 0) || true)); \
	next=0; drawn=""; covered=1; \
	while [ $$covered -ne 0 -a $$next -lt $${#order[@]} ]; do \
	    batch="$${order[@]:$$next:$(DRC_WINDOWS_SEARCH_PARALLEL)}"; \
	    next=$$(( next + $(DRC_WINDOWS_SEARCH_PARALLEL) )); \
	    for n in $$batch; do \
	        out=$(DRC_WINDOWS_DRAWS)/seed$$n; \
	        if [ $$out/drc/deck.drc -nt $(DRC_WINDOWS_CONFIG) -a $$out/drc/deck.drc -nt $(DRC_WINDOWS_GDS) ] && \
	            compgen -G "$$out/drc/window*.log.cmd" > /dev/null; then continue; fi; \
	        ( setsid signoff run $(DRC_WINDOWS_CONFIG) --only drc --seed $$n -j 1 --out $$out > $$out.log 2>&1 & \
	          run=$$!; \
	          while kill -0 $$run 2> /dev/null && ! compgen -G "$$out/drc/window*.log.cmd" > /dev/null; do sleep 1; done; \
	          kill -STOP $$run 2> /dev/null || true; \
	          children=$$(pgrep -P $$run || true); \
	          if [ -n "$$children" ]; then kill $$children 2> /dev/null || true; fi; \
	          kill -KILL -- -$$run 2> /dev/null || true; { wait $$run; } 2> /dev/null || true; \
	          if ! compgen -G "$$out/drc/window*.log.cmd" > /dev/null; then \
	              echo "seed $$n: the draw wrote no clips"; cat $$out.log; exit 1; fi ) & \
	    done; \
	    for job in $$(jobs -p); do wait $$job; done; \
	    drawn="$$drawn $$batch"; \
	    covered=0; \
	    $(PYTHON_EXE) scripts/drc_windows.py -j $(DRC_WINDOWS_SEARCH_PARALLEL) $(DRC_WINDOWS_GRID) \
	        --cache $(DRC_WINDOWS_DRAWS)/windows.tsv --from-cache --cover --cover-start $${#listed[@]} \
	        --complete --unchecked $$(for n in $$drawn; do echo $(DRC_WINDOWS_DRAWS)/seed$$n; done) \
	        > $(DRC_WINDOWS_DRAWS)/windows.txt || covered=$$?; \
	    if [ $$covered -gt 1 ]; then cat $(DRC_WINDOWS_DRAWS)/windows.txt; exit 1; fi; \
	    for n in $$batch; do \
	        rm -rf $(DRC_WINDOWS_DRAWS)/seed$$n/layout $(DRC_WINDOWS_DRAWS)/seed$$n/routing \
	            $(DRC_WINDOWS_DRAWS)/seed$$n/drc/window*.gds $(DRC_WINDOWS_DRAWS)/seed$$n/drc/window*.lyrdb; \
	    done; \
	    echo "$$(echo $$drawn | wc -w) draws, up to seed $${batch##* }:" \
	        $$(grep '^distinct' $(DRC_WINDOWS_DRAWS)/windows.txt | cut -d : -f 2); \
	done; \
	grep -v ' in all$$' $(DRC_WINDOWS_DRAWS)/windows.txt; \
	echo "DRC_WINDOWS_SEEDS_$(DRC_WINDOWS_NAME) =" \
	    $$(grep '^cover:' $(DRC_WINDOWS_DRAWS)/windows.txt | grep -o 'seed[0-9]*' | tr -d a-z | sort -n); \
	exit $$covered
