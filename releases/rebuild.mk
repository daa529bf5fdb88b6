# Rebuild of an earlier release from its own commit
# `make release-rebuild RELEASE=1.3` takes the release's commit from
# releases/releases.tsv, unpacks it with git archive into a folder of its own
# under build/releases, runs that tree's make for the release's layout, and
# compares the routed DEF's digest with the table's. The tree's make then
# holds every result of the release in its own build folder, so that its
# sign-off, views and own checks can run there as at the release
# (`make -C build/releases/1.3/src signoff`).
RELEASES := releases/releases.tsv

# The repository that holds the commits. A release's tree, which is no
# repository itself, gets it from the make that unpacked it, through git's
# own variable, which the makes of earlier commits read too.
ifeq ($(origin GIT_DIR),undefined)
GIT_DIR := $(shell git rev-parse --absolute-git-dir 2>/dev/null)
endif
ifneq ($(GIT_DIR),)
export GIT_DIR
endif
RELEASE ?=
RELEASE_ROOT := $(BUILD)/releases

release_field = $$(awk -F '\t' -v release='$(RELEASE)' '$$1 == release {print $$$(1)}' $(RELEASES))

.PHONY: release-tree release-rebuild release-digest release-digest-selftest

# The tree is unpacked again only when the table names another commit.
release-tree:
	@test -n "$(RELEASE)" || { echo "release-tree: give RELEASE=version"; exit 1; }
	@commit=$(call release_field,2); \
	test -n "$$commit" || { echo "release-tree: no release $(RELEASE) in $(RELEASES)"; exit 1; }; \
	test -n "$(GIT_DIR)" || { echo "release-tree: no repository holds the releases' commits"; exit 1; }; \
	full=$$(git rev-parse --verify "$$commit^{commit}") || { echo "release-tree: no commit $$commit in $(GIT_DIR)"; exit 1; }; \
	dir=$(RELEASE_ROOT)/$(RELEASE); \
	if [ "$$(cat $$dir/commit 2>/dev/null)" != "$$full" ]; then \
		rm -rf $$dir && mkdir -p $$dir/src && git archive $$full | tar -xf - -C $$dir/src || exit 1; \
		echo $$full > $$dir/commit; echo "release-tree $(RELEASE): commit $$commit unpacked in $$dir/src"; fi

release-rebuild: release-tree
	@target="$(call release_field,3)"; dir=$(RELEASE_ROOT)/$(RELEASE); \
	echo "release-rebuild $(RELEASE): make $$target in $$dir/src, log $$dir/make.log"; \
	$(MAKE) -C $$dir/src $$target > $$dir/make.log 2>&1 || { tail -20 $$dir/make.log; exit 1; }
	@$(MAKE) --no-print-directory release-digest

# The routed DEF's digest against the table's, which may be a leading part
# of the digest. The self-test gives the check the same DEF with one
# character of the table's digest changed, and the check must refuse it.
release-digest:
	@def=$(RELEASE_ROOT)/$(RELEASE)/src/$(call release_field,4); want=$(or $(RELEASE_WANT),$(call release_field,5)); \
	test -n "$$want" || { echo "release-digest $(RELEASE): no digest in $(RELEASES)"; exit 1; }; \
	test -f "$$def" || { echo "release-digest $(RELEASE): no routed DEF $$def"; exit 1; }; \
	got=$$(sha256sum $$def | cut -d ' ' -f 1); \
	case "$$got" in "$$want"*) echo "release-digest $(RELEASE): routed DEF $$got, as in the release table";; \
	*) echo "release-digest $(RELEASE): FAIL, routed DEF $$got, the release table has $$want"; exit 1;; esac

release-digest-selftest:
	@want=$(call release_field,5); bad=$$(echo "$$want" | tr '0-9a-f' '1-9a-f0'); \
	if $(MAKE) --no-print-directory release-digest RELEASE_WANT=$$bad > $(RELEASE_ROOT)/$(RELEASE)/digest_selftest.log 2>&1; then \
		echo "release-digest selftest $(RELEASE): a wrong digest $$bad passed"; exit 1; fi; \
	grep -q "FAIL" $(RELEASE_ROOT)/$(RELEASE)/digest_selftest.log \
		|| { echo "release-digest selftest $(RELEASE): the check failed without its verdict"; cat $(RELEASE_ROOT)/$(RELEASE)/digest_selftest.log; exit 1; }; \
	echo "release-digest selftest $(RELEASE): the digest $$bad is refused"
