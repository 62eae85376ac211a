.PHONY: ci-revd-lock ci-revd1-lock

# LANDING CHECKS
# The lock and design check of revisions D and D1 under the updated kit, D1's on its own RTL copy.
ci-revd-lock: kit revb-rtl
	signoff run signoff/$(DESIGN)_revd.toml -j 4 --only lock,design --out build/signoff/ci-revd-lock

ci-revd1-lock: kit revb-rtl revd1-rtl
	signoff run signoff/$(DESIGN)_revd1.toml -j 4 --only lock,design --out build/signoff/ci-revd1-lock
