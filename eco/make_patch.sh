#!/bin/sh
# Writes eco/release_1_2.patch from an edited copy of release 1.1's files.
#   eco/make_patch.sh edit   lays out build/eco/edit: the release 1.1 files with the patch applied
#   eco/make_patch.sh diff   writes the patch again from build/eco/edit against the release 1.1 files
# Run from the repository's root. The copied folders are those of make eco-copy.
set -eu

copied="rtl model tb tests constraints design.json"
edit=build/eco/edit
patch_file=eco/release_1_2.patch

case "${1:-}" in
edit)
	rm -rf "$edit"
	mkdir -p "$edit"
	cp -r $copied "$edit"/
	patch -d "$edit" -p1 --no-backup-if-mismatch --quiet < "$patch_file"
	echo "make_patch: $edit holds the release 1.1 files with $patch_file applied"
	;;
diff)
	test -d "$edit" || { echo "make_patch: no $edit; run eco/make_patch.sh edit first" >&2; exit 1; }
	# every file of either tree, in path order; a file new in the copy diffs against nothing
	files=$( { (cd "$edit" && find $copied -type f); find $copied -type f; } | sort -u)
	: > "$patch_file.new"
	for file in $files; do
		old=$file
		new=$edit/$file
		test -f "$old" || old=/dev/null
		test -f "$new" || new=/dev/null
		status=0
		diff -u -L "a/$file" -L "b/$file" "$old" "$new" >> "$patch_file.new" || status=$?
		if [ "$status" -gt 1 ]; then
			rm -f "$patch_file.new"
			echo "make_patch: diff failed on $file" >&2
			exit 1
		fi
	done
	mv "$patch_file.new" "$patch_file"
	echo "make_patch: $patch_file written, $(grep -c '^+++ ' "$patch_file") files changed"
	;;
*)
	echo "usage: eco/make_patch.sh edit|diff" >&2
	exit 2
	;;
esac
