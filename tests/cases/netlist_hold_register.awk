# Hold one register at its power-up value by feeding its output back to D

# Collect the named register's statement
!done && (inside || index($0, "\\" register " ") > 0) {
    inside = 1
    statement = statement $0 "\n"
    if ($0 ~ /\);[ \t]*$/) {
        match(statement, /\.QN\([^)]*\)/)
        output = substr(statement, RSTART + 4, RLENGTH - 5)
        sub(/\.D\([^)]*\)/, ".D(" output ")", statement)
        printf "%s", statement
        inside = 0
        done = 1
    }
    next
}

{ print }
