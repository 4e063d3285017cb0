# Store and miss bandwidth of the group, by slice latency
# Each run takes one case with one slice latency for every request. The runs with
# one cluster are the reference for a partition that has both links to itself.
BANDWIDTH_DIR ?= $(BUILD)/bandwidth
BANDWIDTH_BENCH := tb/bandwidth/ccu_bandwidth_tb.sv
BANDWIDTH_STORE_RUNS := store,4 store,10 store,20 store,31 store,40 store,60 store,90 store_one,90
BANDWIDTH_MISS_RUNS := miss,40 miss,60 miss,74 miss,90 miss_one,40 miss_one,60 miss_one,74 miss_one,90
BANDWIDTH_CASES := $(foreach kind,store store_one miss miss_one,tests/cases/bandwidth_$(kind).cfg)

.PHONY: bandwidth

bandwidth: $(SIM_CELLS) $(BANDWIDTH_BENCH) $(BANDWIDTH_CASES)
	@mkdir -p $(BANDWIDTH_DIR)
	@$(call sim-file-list,$(BANDWIDTH_DIR)/files.f,$(SIM_TOP_RTL),$(SIM_PART_RTL),$(BANDWIDTH_BENCH))
	@rm -f $(BANDWIDTH_DIR)/figures.txt
	@status=0; for run in $(BANDWIDTH_STORE_RUNS) $(BANDWIDTH_MISS_RUNS); do \
	  kind=$${run%%,*}; latency=$${run#*,}; log=$(BANDWIDTH_DIR)/$${kind}_$$latency.log; \
	  $(call sim-run,$(BANDWIDTH_DIR)/files.f,ccu_bandwidth_tb,+test=bandwidth_$$kind +slice_latency=$$latency) \
	    > $$log 2>&1; \
	  simulated=$$?; \
	  if [ $$simulated -ne 0 ] || ! grep -q '^BENCH PASS' $$log; then \
	    grep -E '^(BENCH|ERROR)' $$log | head -5; \
	    echo "bandwidth FAIL: $$kind at $$latency cycles, simulator exit $$simulated"; status=1; continue; fi; \
	  case $$kind in \
	  store*) \
	    share=$$(awk '/^BANDWIDTH taken_share /{print $$3 " of offered stores taken (worst cluster " $$5 ")"}' $$log); \
	    beats=$$(awk '/^BANDWIDTH link_beats /{print $$3 " and " $$4}' $$log); \
	    full=$$(awk '/^BANDWIDTH presented /{print ($$3 == $$5 && $$5 > 0)}' $$log); \
	    if [ -z "$$share" ] || [ -z "$$beats" ] || [ "$$full" != 1 ]; then \
	      echo "bandwidth FAIL: $$kind at $$latency cycles gave no store figure, or a cluster did not offer a store every cycle"; \
	      status=1; continue; fi; \
	    echo "$${kind}_taken latency $$latency: $$share, request link beats a cycle $$beats" \
	      | tee -a $(BANDWIDTH_DIR)/figures.txt ;; \
	  miss*) \
	    lines=$$(awk '/^BANDWIDTH lines_per_partition /{print $$3 " lines a cycle per partition (worst " $$5 ")"}' $$log); \
	    if [ -z "$$lines" ] || [ "$${lines%% *}" = 0.000 ]; then \
	      echo "bandwidth FAIL: $$kind at $$latency cycles gave no miss figure"; status=1; continue; fi; \
	    echo "$${kind}_lines latency $$latency: $$lines, plan 0.125" \
	      | tee -a $(BANDWIDTH_DIR)/figures.txt ;; \
	  esac; \
	done; \
	count=$$(wc -l < $(BANDWIDTH_DIR)/figures.txt 2> /dev/null || echo 0); \
	expected=$(words $(BANDWIDTH_STORE_RUNS) $(BANDWIDTH_MISS_RUNS)); \
	test "$$count" -eq "$$expected" || { echo "bandwidth FAIL: $$count of $$expected figures"; status=1; }; \
	test $$status -eq 0 && echo "bandwidth: $$count figures in $(BANDWIDTH_DIR)/figures.txt"; exit $$status
