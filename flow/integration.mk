INTEGRATION_BUILD ?= build
INTEGRATION_RUN ?=
INTEGRATION_WORK ?= build/integration
INTEGRATION_DOC ?= doc/integration.rst

.PHONY: integration-figures

# figures of a signed-off run: its final database, signoff's parasitics and report, and the scan shift log
integration-figures:
	@test -n "$(INTEGRATION_RUN)" || { echo "integration-figures: name the run with INTEGRATION_RUN"; exit 1; }
	python3 flow/integration/figures.py --build $(INTEGRATION_BUILD) --run $(INTEGRATION_RUN) \
	  --work $(INTEGRATION_WORK)/$(INTEGRATION_RUN) --doc $(INTEGRATION_DOC)
