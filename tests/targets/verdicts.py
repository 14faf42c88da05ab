import sys

from layout_files import Unreadable


class Verdicts:
    def __init__(self, script):
        self.script = script
        self.failed = []

    def check(self, key, figure, rule, passed):
        print(f"{key} {figure} ({rule}) {'PASS' if passed else 'FAIL'}", flush=True)
        if not passed:
            self.failed.append(key)

    def check_or_waive(self, key, figure, rule, passed, waiver):
        if passed or not waiver:
            self.check(key, figure, rule, passed)
        else:
            print(f"{key} {figure} ({rule}) WAIVED: {waiver}", flush=True)

    def note(self, text):
        print(f"note: {text}", flush=True)

    def run(self, body):
        try:
            body(self)
        except Unreadable as error:
            print(f"{self.script}: cannot read: {error}", flush=True)
            sys.exit(2)
        sys.exit(1 if self.failed else 0)
