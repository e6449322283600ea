# ============================================================================
# inline_sdc.awk -- SDC with the project files it sources written in
# ============================================================================

# A relative path is a file of the project. An absolute one belongs to an
# installed tool and is sourced as before.
function inline(file,   line, status) {
  while ((status = (getline line < file)) > 0) {
    if (line ~ /^[ \t]*source[ \t]+[^\/ \t]/) {
      sub(/^[ \t]*source[ \t]+/, "", line)
      sub(/[ \t]+$/, "", line)
      inline(line)
    } else {
      print line
    }
  }
  if (status < 0) {
    print "inline_sdc: cannot read " file > "/dev/stderr"
    exit 1
  }
  close(file)
}

BEGIN {
  inline(ARGV[1])
}
