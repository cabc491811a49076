# Tools of the project's own checks: gatesyn writes cell models and the
# reference for equivalence, poppy simulates in four states from all X, and
# eqcheck proves a netlist equal to the RTL.

# cell_models LIBS FILE: simulation models without delays; clock gates get none
cell_models = gatesyn models $(addprefix --lib ,$(1)) -o $(2) > $(2).log 2>&1

# simulate FILE_LIST TOPS LOG PLUSARGS: one run; the list holds sources and plusargs
simulate = poppy sim -f $(1) $(addprefix --top ,$(2)) --threads 1 --timescale 1ns/1ps $(4) > $(3) 2>&1

# equivalence TOP SOURCES NETLIST STAGES LIBS DIR: the netlist against the
# RTL, guided by the stages of synthesis. EQUIVALENCE_CLOCKS, _RESETS,
# _CONSTANTS and _REMOVED give the clocks, the resets, the inputs held and the
# outputs that the netlist's copy and the reference leave out. eqcheck refuses
# paths through a link and inputs in its working folder, so it runs in the
# real folder with its inputs in in/. Only exit 0 is a proof.
# Where the layout copied clock gates, the job script folds the copies onto
# their gates in in/folded.v and writes job_copies.yaml. The RTL is then
# proved against folded.v, and folded.v against the netlist's copy, so both
# jobs must pass.
define equivalence
	rm -rf $(6) && mkdir -p $(6)/in
	gatesyn ref --top $(1) $(addprefix -D ,$(RTL_DEFINES)) $(addprefix --lib ,$(5)) $(addprefix --remove-port ,$(EQUIVALENCE_REMOVED)) \
		--findings $(6)/in/findings.txt -o $(6)/in/ref.v $(2) > $(6)/ref.log 2>&1 || { tail -n 20 $(6)/ref.log; echo "equivalence: FAIL, no reference"; exit 1; }
	test -f $(4)/hints.lec || { echo "equivalence: FAIL, no stages of synthesis in $(4)"; exit 1; }
	cp -r $(4) $(6)/in/stages
	python3 tools/equivalence_job.py --netlist $(3) --out $(6) --top $(1) $(addprefix --lib ,$(5)) \
		$(addprefix --clock ,$(EQUIVALENCE_CLOCKS)) $(addprefix --reset ,$(EQUIVALENCE_RESETS)) \
		$(addprefix --constant ,$(EQUIVALENCE_CONSTANTS)) $(addprefix --remove-port ,$(EQUIVALENCE_REMOVED)) \
		--hints in/stages || { echo "equivalence: FAIL, no job file"; exit 1; }
	cd $$(realpath $(6)) && eqcheck --config job.yaml > run.log 2>&1; status=$$?; \
		$(call equivalence_result,run.log,the netlist and the RTL,$(6)); \
		if [ -f job_copies.yaml ]; then \
			eqcheck --config job_copies.yaml > run_copies.log 2>&1; status=$$?; \
			$(call equivalence_result,run_copies.log,the netlist and its copy with the gate copies folded,$(6)); \
		fi; echo "equivalence: PASS, $(3) equal to the RTL"
endef

# equivalence_result LOG WHAT FOLDER: the project's line for one job, from
# the exit status in status and the checker's verdict in the log. The line
# that names a difference needs exit 1 with the checker's own verdict of one,
# since exit 2 (no answer) is no evidence of a fault.
equivalence_result = verdict=$$(sed -n 's/^.*Verdict: \([A-Z-]*\) (exit \([0-9]*\)).*$$/\1 \2/p' $(1) | tail -n 1); \
	case "$$status $$verdict" in \
		"0 EQUIVALENT 0") echo "equivalence: $(2) are equal" ;; \
		"1 NOT-EQUIVALENT 1") echo "equivalence: FAIL, $(2) differ, log $(3)/$(1)"; exit 1 ;; \
		*) tail -n 20 $(1); echo "equivalence: FAIL, no proof that $(2) are equal (exit $$status), log $(3)/$(1)"; exit 1 ;; \
	esac
