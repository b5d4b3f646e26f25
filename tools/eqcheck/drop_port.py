import re
import sys

ports = set(sys.argv[1:])
text = sys.stdin.read()


def strip_header(match):
    names = [name.strip() for name in match.group(2).split(",")]
    kept = [name for name in names if name not in ports]
    return match.group(1) + ", ".join(kept) + match.group(3)


text = re.sub(r"(\bmodule\s+\S+\s*\()([^)]*)(\)\s*;)", strip_header, text)
for port in ports:
    text = re.sub(r"\boutput(\s+(?:wire\s+)?(?:\[[^\]]*\]\s*)?)" + re.escape(port) + r"\s*;",
                  r"wire\1" + port + ";", text)
sys.stdout.write(text)
