# Cut the current off the five hundredth segment

BEGIN { FS = OFS = "," }

NR == 501 { NF = 6 }

{ print }
