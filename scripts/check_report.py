# Progress and verdict lines of the project's own checks

import sys
import time


class Report:
    def __init__(self, check, key):
        self.check = check
        self.key = key
        self.started = time.time()
        self.failures = []

    def progress(self, message):
        print(f"[{time.time() - self.started:6.1f} s] {message}", flush=True)

    def result(self, ok, message):
        print(f"{'pass' if ok else 'FAIL'}  {self.key}: {message}", flush=True)
        if not ok:
            self.failures.append(message)

    def finish(self):
        if self.failures:
            print(f"{self.check}: FAIL ({len(self.failures)} failures)")
            sys.exit(1)
        print(f"{self.check}: PASS")
        sys.exit(0)
