# protocol models, run outside CI
.PHONY: model model-rules
model:
	$(MAKE) -C model BUILD=$(abspath build)

model-rules:
	$(MAKE) -C model rules BUILD=$(abspath build)
