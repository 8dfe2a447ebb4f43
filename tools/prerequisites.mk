# ------------------------------------------------------------------------------
# prerequisites.mk  Programs, Python modules and kit files that make signoff needs
# ------------------------------------------------------------------------------
# make signoff runs this first and stops at once, naming what is missing,
# before any stage of the flow starts. The README's "Use" section lists the
# same names.

# Commands looked up on PATH
PREREQ_COMMANDS ?= signoff gatesyn laypnr openroad poppy eqcheck klayout \
                   python3 git rsync patch md5sum cmp sed grep

# Python modules of the python3 on PATH: the model's test runner and the model
PREREQ_MODULES  ?= pytest numpy

# Files: GNU time, which times every stage, and the ASAP7 platform of the
# layout tools under FLOW_HOME
PREREQ_FILES    ?= /usr/bin/time \
                   $(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef \
                   $(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeram_256x128.lib

.PHONY: prerequisites prerequisites-fails

prerequisites:
	@missing=""; \
	for name in $(PREREQ_COMMANDS); do \
	    command -v $$name > /dev/null 2>&1 || missing="$$missing command:$$name"; \
	done; \
	for name in $(PREREQ_MODULES); do \
	    if ! command -v python3 > /dev/null 2>&1 || ! python3 -c "import $$name" > /dev/null 2>&1; then \
	        missing="$$missing python3-module:$$name"; \
	    fi; \
	done; \
	test -n "$(FLOW_HOME)" || missing="$$missing variable:FLOW_HOME"; \
	for name in $(PREREQ_FILES); do \
	    test -e $$name || missing="$$missing file:$$name"; \
	done; \
	if [ -n "$$missing" ]; then \
	    echo "prerequisites: FAIL, missing:$$missing"; \
	    echo "prerequisites: install what is named (the README's Use section lists each), then run make again"; \
	    exit 1; \
	fi; \
	echo "prerequisites: PASS, $(words $(PREREQ_COMMANDS)) commands, $(words $(PREREQ_MODULES)) Python modules and $(words $(PREREQ_FILES)) files found"

# The check must fail, and name the missing item, with a module that is not
# installed and with a PATH that holds none of the flow's tools.
prerequisites-fails:
	@mkdir -p build
	@for case in "PREREQ_MODULES=cdcs_missing_module" "PATH=/usr/bin:/bin"; do \
	    if env "$$case" $(MAKE) --no-print-directory prerequisites "$$case" > build/prerequisites_bad.log 2>&1; then \
	        echo "prerequisites passed with $$case"; exit 1; \
	    fi; \
	    case "$$case" in \
	        PREREQ_MODULES=*) want="python3-module:cdcs_missing_module" ;; \
	        *) want="command:gatesyn" ;; \
	    esac; \
	    grep -q "^prerequisites: FAIL, missing:.*$$want" build/prerequisites_bad.log || \
	        { echo "prerequisites did not name $$want with $$case:"; cat build/prerequisites_bad.log; exit 1; }; \
	    echo "prerequisites rejects $$case:"; grep "^prerequisites: FAIL" build/prerequisites_bad.log; \
	done
