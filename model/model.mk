# Murphi model of the plane-switch rule, run outside CI

.PHONY: model
model:
	sh model/run_murphi.sh
