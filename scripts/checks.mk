# Four-state reset check and scan shift simulation

.PHONY: fourstate scan-sim

# Icarus reads the RTL through Yosys. For a netlist, set FOURSTATE_ARGS to
# --asap7 and the netlist files with the macro models (tb/models/fakeram*.sv).
FOURSTATE_ARGS ?= --yosys

fourstate:
	bash scripts/fourstate/run.sh $(FOURSTATE_ARGS)

# SCAN_NETLIST lists the scan-stitched netlists, the top's first and then the engine's.
SCAN_TOP ?= ldpc_engine
SCAN_NETLIST ?= build/flow/ldpc_engine/results/asap7/ldpc_engine/base/6_final.v
SCAN_ARGS ?= --hold rst_n=1 --hold reg_rst_n=1 $(addprefix --model ,$(wildcard tb/models/fakeram*.sv))

scan-sim:
	bash scripts/scan/run.sh $(SCAN_ARGS) $(SCAN_TOP) $(SCAN_NETLIST)

# Proofs of the surviving mutants
# The sby files name the copies under build/checks/mutant_proofs, so the folder is fixed.
# Each task's verdict is read from its status file, since sby's exit code is not zero
# for the tasks that must fail. Mutant 104 is settled by running the scheduler beside
# its copy over every trajectory that the scheduler can take, which writes the same
# kind of status file.
MUTANT_PROOF_CASES := tests/cases/mutant_proofs
MUTANT_PROOF_BUILD := build/checks/mutant_proofs
MUTANT_PROOF_JOBS ?= 2
MUTANT_PROOF_TIMEOUT ?= 1800
MUTANT_PROOF_PAIRS := scheduler_mutant scheduler_control
MUTANT_PROOF_EXPECT ?= canceller_mutant=PASS canceller_control=FAIL dispatch_static=PASS dispatch_free=FAIL dispatch_reach=PASS \
  scheduler_mutant=PASS scheduler_control=FAIL

.PHONY: mutant-proofs

# Yosys keeps to one thread, so that two sby jobs stay within two threads.
mutant-proofs: export YOSYS_MAX_THREADS = 1
mutant-proofs:
	@for tool in sby yosys yosys-abc yosys-smtbmc yices-smt2 verilator timeout; do \
	  command -v $$tool > /dev/null || { echo "mutant-proofs: $$tool not found"; exit 1; }; \
	done
	rm -rf $(MUTANT_PROOF_BUILD)
	mkdir -p $(MUTANT_PROOF_BUILD)
	$(PYTHON) $(MUTANT_PROOF_CASES)/gen_copies.py $(MUTANT_PROOF_BUILD)/copies
	@start=$$(date +%s); \
	for proof in canceller dispatch; do \
	  echo "mutant-proofs: sby $(MUTANT_PROOF_CASES)/$$proof.sby"; \
	  timeout -k 60 $(MUTANT_PROOF_TIMEOUT) sby -j $(MUTANT_PROOF_JOBS) --prefix $(MUTANT_PROOF_BUILD)/$$proof \
	    $(MUTANT_PROOF_CASES)/$$proof.sby > $(MUTANT_PROOF_BUILD)/$$proof.log 2>&1; \
	  status=$$?; \
	  if [ $$status -eq 124 ] || [ $$status -eq 137 ]; then \
	    echo "mutant-proofs: $$proof.sby timed out after $(MUTANT_PROOF_TIMEOUT) s"; \
	  fi; \
	  grep -E '\] DONE \(' $(MUTANT_PROOF_BUILD)/$$proof.log; \
	done; \
	for pair in $(MUTANT_PROOF_PAIRS); do \
	  echo "mutant-proofs: scripts/scheduler_pair.sh $$pair"; \
	  timeout -k 60 $(MUTANT_PROOF_TIMEOUT) bash scripts/scheduler_pair.sh $$pair $(MUTANT_PROOF_BUILD)/copies \
	    $(MUTANT_PROOF_BUILD) $(MUTANT_PROOF_JOBS) > $(MUTANT_PROOF_BUILD)/$$pair.log 2>&1; \
	  grep -E '^(PASS|FAIL|ERROR)|cycles compared' $(MUTANT_PROOF_BUILD)/$$pair.log; \
	done; \
	failed=0; checked=0; \
	for task in $(MUTANT_PROOF_EXPECT); do \
	  name=$${task%=*}; want=$${task#*=}; checked=$$(( checked + 1 )); \
	  got=$$(cut -d ' ' -f 1 $(MUTANT_PROOF_BUILD)/$$name/status 2>/dev/null); \
	  if [ "$$got" = "$$want" ]; then \
	    echo "mutant-proofs: $$name reads $$got as it must"; \
	  else \
	    echo "mutant-proofs: $$name reads $${got:-no status}, must read $$want"; failed=1; \
	  fi; \
	done; \
	for file in $(MUTANT_PROOF_BUILD)/*/status; do \
	  name=$$(basename $$(dirname $$file)); \
	  case " $(MUTANT_PROOF_EXPECT) " in \
	    *" $$name="*) ;; \
	    *) echo "mutant-proofs: $$name has no expected result"; failed=1 ;; \
	  esac; \
	done; \
	if [ $$checked -eq 0 ]; then echo "mutant-proofs: no task to check"; failed=1; fi; \
	echo "mutant-proofs: $$(( $$(date +%s) - start )) s"; \
	if [ $$failed -ne 0 ]; then echo "mutant-proofs: FAIL"; exit 1; fi; \
	echo "mutant-proofs: PASS"

# Sign-off's mutant 3 needs over a million counted accesses: a long run of the
# bench kills it outside CI (scripts/mutant_long.sh, about ten minutes).
.PHONY: mutant-long
mutant-long:
	bash scripts/mutant_long.sh
