# Flow settings reader

import subprocess

READ_SCRIPT = """
source flow/settings/{level}.tcl
foreach name [lsort [info vars]] {{
  if {{![array exists $name]}} {{
    puts "$name\\t[set $name]"
  }}
}}
"""


class Settings:
    def __init__(self, level):
        result = subprocess.run(["tclsh"], input=READ_SCRIPT.format(level=level),
                                capture_output=True, text=True)
        if result.returncode != 0:
            raise SystemExit(f"FAIL settings of {level}: {result.stderr.strip()}")
        self.level = level
        self.values = {}
        for line in result.stdout.splitlines():
            name, _, value = line.partition("\t")
            self.values[name] = value

    def has(self, name):
        return name in self.values

    def text(self, name):
        if name not in self.values:
            raise SystemExit(f"FAIL settings of {self.level}: {name} is not set")
        return self.values[name]

    def number(self, name):
        return float(self.text(name))

    def words(self, name):
        return self.text(name).split()

    def integers(self, name):
        return [int(word) for word in self.words(name)]
